.. ============================================================================
.. r19_top_clock_trial.rst  Trial of a balanced top clock tree, R29
.. ============================================================================

===================================================================
R29 Trial of a balanced top clock tree (branch ``clock-balance``)
===================================================================

R29 tries three changes to the top's tree stage on the branch ``clock-balance`` (bf05bea), which is not
merged: delay pads made of two equal INVx2 and set in a line at the head of each chain, a leaf balance
that pads each ``pclk`` and ``clk_div2`` leaf buffer toward the latest leaf in three damped passes, and
each column's arrival set by its partition rather than by its latest group. The branch also sets the
clock routing layers from M6. Its make run started from the floorplan, in a build folder of its own
outside the checkout, and reached the ECO when the work session ended. It has no signed-off result.
The branch and that build folder were kept only on the machine that ran them and are not in the
repository, so the trial's scripts survive only as this description.

1 Causes
========

Read on R27's routed top, at SS, as the mean of the early and late arrival:

- the partitions' clock pins lie at 335.1 to 369.3 ps. The hand-built tree's long legs (100 to 140 um,
  with no repeater) reach the side buffers with up to 157 ps of slew, and the router put them on M4,
  M5 or M6 by congestion;
- the top branch's twelve BUFx4 pads delay the falling edge 60 ps more than the rising edge
  (``clk_pad130``: rise 403.2 ps, fall 463.1 ps), and the lockup latches open on the falling edge;
- at the tree stage the tree builder's leaves spread over 116 ps on ``pclk`` and 48 ps on
  ``clk_div2``.

2 Layer trial, outside make
===========================

The ten long nets of the hand-built tree (trunk to pairs) were rerouted on R27's ``5_6_eco_slew.odb``
with guides written for M6 and M7 only: 0 violations after the route, and the partition pins at 345.2
to 373.9 ps, with the west side now the later. The layers alone do not close the insertion target. A
global route of R27's tree with the clock layers set to M6-M7 left parts of ``clk_west`` and
``clk_east_corridor`` on M2 to M4, so the layer range does not hold these nets either.

3 Results
=========

The table below compares the trial with R27 at SS, as the mean of the early and late arrival. The
tree-stage figures are on placement estimates; the route figures are on an extraction of the trial's
detailed route taken outside make, and on sign-off's SPEF for R27.

=================================  ===============  ===============  ===============  ===============
Figure                             R27, tree        R29, tree        R27, routed      R29, routed
=================================  ===============  ===============  ===============  ===============
Partition clock pins (ps)          317.8 to 322.3   n/a              335.1 to 369.3   321.3 to 344.4
Latest ``clk_dsp`` latch (ps)      600.1            569.0            616.7            581.7
``clk_div2`` sinks (ps)            465.1 to 531.8   483.3 to 518.9   494.8 to 603.3   510.7 to 577.0
``pclk`` sinks (ps)                429.3 to 545.9   552.5 to 618.3   478.4 to 630.0   600.5 to 707.3
Delay pads                         133 BUFx4        1,791 INV pairs
=================================  ===============  ===============  ===============  ===============

The R27 tree-stage partition pins are the pad buffers' outputs (``clk_partK_buffer``), and R29's were
not read. At the tree stage the top branch came out 28 ps past its target after legalization (546.5
against 518.3 ps), so its lockup latches, near 611 ps as a late arrival, still miss the 600 ps target.
The latest ``pclk`` sinks lie on two leaves in the band under SRAM 2 (``clknet_leaf_37`` and
``clknet_leaf_0`` of ``pclk_int_regs``, up to 707.3 ps), which were not read further.

A first try with the pads stacked on each driver put the top branch 64 ps past its target after
legalization, and a leaf balance with the whole pad count in one pass overshot by up to 88 ps on
``pclk``; both were changed before the branch's commit.

4 Not run or not checked
========================

- No flat run, ECO or sign-off on the trial; its extraction is the flow's, outside make.
- The skew of ``clk_dsp`` still counts the divider register, which the design specification clocks
  early, so it cannot meet 100 ps with any tree.
