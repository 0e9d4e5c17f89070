.. ============================================================================
.. r04_partition_route.rst  First routed partition
.. ============================================================================

==============================
R5 Partition to GDS
==============================

1 Run
=====

``make final LEVEL=acq_part`` at commit ed6528e took the placed partition of R3 through the clock tree,
global and detailed routing, fill and extraction, and streamed the GDS. ``signoff run --only
timing,layout`` then judged the final database. The stage figures below are from the flow's own reports
(SS with maximum RC, FF with minimum RC, extracted parasitics at the final stage).

=============  ==========  ========  ==========  ==========  ===========================  =========
Stage          Run time    Cells     SS setup    FF hold     clk_dsp at SS, skew          Other
=============  ==========  ========  ==========  ==========  ===========================  =========
Clock tree     2.2 min     32,709    -9.0 ps     -0.7 ps     232.7 ps mean, 34.0 ps       2 hold misses
Global route   6.5 min     32,814    +3.9 ps     +6.1 ps     237.6 ps mean, 29.7 ps       overflow 0
Detailed route 19 min      n/a       n/a         n/a         n/a                          0 violations
Final          1.7 min     32,814    +19.3 ps    +3.5 ps     200.4 ps (187 to 214), 26.4  SLVT 7.5%
=============  ==========  ========  ==========  ==========  ===========================  =========

The shift mode has +4,396 ps of setup at SS and +3.5 ps of hold at FF. Hold-fix cells are 396 cells,
28.87 um2, 0.56% of the cell area against the 8% budget: 21.29 um2 on scan paths, 7.58 um2 on other
paths and none on the capture bus. With the ``-25 ps`` hold requirement on the capture ports, the port
register's own output path met hold at FF, so the padding that the review expected (about 37 um2) did not
appear. That holds only as long as the top's clock plan gives the SRAMs the lead that the requirement
assumes, which the flat run must show.

2 Sign-off
==========

The signoff run passed placement, grid, routing, electrical, parasitics, slack, corners, clocks,
constrained, exceptions, sdc and power, with setup slack +19.3 ps, hold slack +3.5 ps and 20.5 mW. It
failed on static IR drop::

    fail drop/VDD: 0.84302 % (at most 0.8), 5.31 mV at clkbuf_leaf_219_clk_dsp (41.85, 4.59)
    fail drop/VSS: 0.91937 % (at most 0.8), 5.79 mV at clkbuf_leaf_219_clk_dsp (41.85, 4.86)

Two fixes were found on the way. The first routed database had no buffer on 517 ports, so the clock-tree
stage now buffers the ports. One select net of 58 loads rose to 358 ps of slew after extraction (limit
320 ps), so repair at global route keeps a 20% slew margin. Before the port buffers the drop passed. The
port buffers crowd the south band, and the drop there is set by the M2 rails between M5 straps 10.8 um
apart. Spreading the output buffers over 26 rows moved the worst point but did not cure it. The grid now
has M5 straps every 5.4 um (commit 0ea6844), which halved the average drop in OpenROAD's own analysis of
the placed design. Run R7 rebuilds the partition with it.

3 Run R7
========

``make final LEVEL=acq_part`` rebuilt the partition from the power grid with M5 straps every 5.4 um
(commit 0ea6844; its Makefile and checks are those of later commits, which change no stage of the
partition). ``signoff run --only timing,layout`` now passes every check it runs but antenna and macros,
which are not applicable:

==============================  ==========  ==========
Figure                          R5          R7
==============================  ==========  ==========
Static drop, worst rail         0.92%       0.57%
Static drop, mV                 5.79        3.62
Setup slack (SS)                +19.3 ps    +19.7 ps
Hold slack (FF)                 +3.5 ps     +3.9 ps
Power (workload)                20.5 mW     20.5 mW
Hold-fix area                   28.87 um2   28.87 um2
Router violations               0           0
==============================  ==========  ==========

The denser straps took no routing that the data columns needed: global routing had no overflow and the
detailed router ended with no violation.

4 Not checked
=============

DRC and LVS, gate-level simulation, equivalence, structure and crossings were not run on either
database, and no whole signoff run was made.
The flow's own failure guards (overflow, router violations, unrouted nets, hold cells of no class, GDS
errors) were not each seen to fail on a bad input.
