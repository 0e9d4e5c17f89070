.. ============================================================================
.. r13_top_clock_network.rst  pclk mux kept whole, clock network protected, keep-out obstruction on a track
.. ============================================================================

=====================================================================================
R23 pclk mux fixed before the tree builder, clock network dont-touch from the tree on
=====================================================================================

R23 runs the top from its floorplan on commit d2bc3ba (the floorplan, power grid and placement stages
of 58c8211, whose files they read are the same). This record holds what was read up to the end of the
first ECO session; the rest of the run was still going when it was written, and its figures are not
given here.

1 Causes taken from R22
=======================

- The ``pclk`` clock mux clone (``clone_1_u_clock.u_pclk_mux.u_cell``, 103 sinks in the east) was in
  ``4_1_cts.odb`` and not in ``3_place.odb``, and no repair of the tree stage reported a clone. The tree
  builder clones any clock gate that is not fixed whose sinks lie in groups a long wire apart, and moves
  each gate that it keeps to the middle of its sinks; it moved the ``pclk`` mux 60 um west and the
  ``clk_div2`` bypass mux from (202.7, 2.4) to (224.2, 29.2) um. The third of three earlier starts of
  R23, with the clock network dont-touch before the tree stage's setup repair but the mux not fixed,
  still had the clone, and was stopped at global route.
- R22's one routing violation: an M2 via enclosure 16 nm from the keep-out's routing obstruction at its
  east edge (244.959 um). The vertical M3 tracks lie at 9 + 36n nm, so the edge lay 6 nm east of a track
  that the obstruction closed, and the next track's via reached within 16 nm of it.
- FF hold -2.5 ps (``apb_prdata[6]_reg`` to ``ref_words[1012]_reg/SI``): both clock paths ran through the
  clone, 117 and 156 ps in the clone alone, and the hold repair met the path (+6.0 ps) on estimates.

2 Changes
=========

- ``flow/clock_tree_top.tcl``: the ``pclk`` mux is FIRM where the placer put it (203.6, 3.0 um), beside
  the select inverter, before the tree builder runs (commit d2bc3ba).
- ``flow/clock_protect.tcl`` (new, from ``flow/grt_top.tcl``): ``protect_clock_network`` now first
  connects the supplies of every cell, since ``global_connect`` skips dont-touch cells; it is called by
  the tree stage before its setup repair, by every hold session, and as before by the global route and
  ECO stages. Before this, the first start of R23 stopped at the tree stage with 2,042 unconnected
  supply pins, and the second in its setup repair on an out-of-date parasitics estimate (the supplies
  were connected after the estimate); both stopped with an error.
- ``flow/floorplan_top.tcl``: the routing obstructions reach from the keep-out's west and east edges out
  to the next M3 track (214.929 and 244.989 um, 30 nm at most); the placement blockage is the keep-out.
- Commit 29c9a7d (the delay pads measure each sink at its active edge) runs in a full flow for the
  first time.

3 Results so far
================

From the flow's reports in ``build/acq_top/reports`` and logs:

- Tree stage: no clone; 76 delay pads (R22 92), 33 stray sinks moved, 1,056 clock cells and 731 nets
  dont-touch. Setup at SS -32.8 ps on one endpoint before repair, +7.6 ps after. FF hold before the
  hold session had 169 violators, worst -196.6 ps (R22: 1,053 violators); after the sessions FF +4.8 ps,
  SS +15.5 ps; shift mode FF +3.5 ps, SS +24.5 ps.
- Port registers at global route, measured at each sink's active edge with the flow's own
  ``clock_arrival::measure`` outside the flow (a script in the work area, not committed): the 32 exit
  latches lie 17.2 ps before to 2.7 ps after the mean of the 830 top ``clk_dsp`` registers (467.3 ps);
  in R22's sign-off ``lockup_20_159`` was 80.3 ps after it.
- Global route: no overflow (16.8% of resources used); setup -197.2 ps before repair and +31.7 ps after
  on estimates; hold met in both modes at both corners after the sessions (lowest +5.9 ps, func FF).
- Detailed route (10 rounds): 17,813 violations after the first, 17 after the last (R22: 1). All 17 lie
  in one spot east of SRAM 4, (288.4 to 290.2, 27.4 to 29.4) um, where about 59 AO21 gates of the east
  read chain stand in 3.5 x 4 um (the same count as in R22's placement); none lies at the keep-out's
  edges.
- ECO session 1 (func, FF): hold -28.2 ps before (R22 -26.7 ps), +0.3 ps after its own route, 365 cells
  (R22 669); setup at FF +136.7 ps; 57 slew misses counted at FF (R22 161); its route left 78
  violations, spread over the die (R22 1).

4 Not checked
=============

ECO sessions 2 to 5, the last hold stage, the final stage and sign-off of R23 had not ended when this
record was written. The exit latch figures come from a global route made outside the flow, not from sign-off.
