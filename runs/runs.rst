.. ============================================================================
.. runs.rst  Table of flow and sign-off runs
.. ============================================================================

======================
Tuxford-ACQ run table
======================

1 Runs
======

Every run that decided something is listed below, failed ones too. Timing is at the SS corner in the
``func`` mode with 5% derates and the specification's uncertainties. Before the clock tree the clocks are
ideal. Area is standard-cell area with taps, without fill. A record of each run stands in the file named
in the last column.

====  ========  ========  ==============  ========  =========  =========  ======  ==========  ===========  ===========================
Run   Commit    Level     Stage reached   WNS ps    TNS ps     Hold ps    Ovfl.   DRC         Area um2     Record
====  ========  ========  ==============  ========  =========  =========  ======  ==========  ===========  ===========================
R1    8dd6bdc   acq_part  synthesis       n/a       n/a        n/a        n/a     n/a         2,645.5 /    r01_first_synthesis.rst
                          (M = 1, 2, 4)                                                       3,185.3 /
                                                                                              4,238.3
R2    f986253   acq_part  placement       -11.7     -116.6     +10.1      n/a     n/a         3,880        r02_partition_placement.rst
                          (M = 2)
R3    3ddc348   acq_part  placement       -15.3     -118.8     n/a        n/a     n/a         5,087.7      r02_partition_placement.rst
                          (M = 4)
R4    a7a7fed   acq_top   synthesis       n/a       n/a        n/a        n/a     n/a         4,075.2      r01_first_synthesis.rst
R5    ed6528e   acq_part  GDS             +19.3     0.0        +3.5       0       0           5,179.4      r04_partition_route.rst
R6    a7a7fed   acq_top   placement       +15.3     0.0        n/a        n/a     n/a         4,925.4      r03_top_placement.rst
R7    0ea6844   acq_part  GDS             +19.7     0.0        +3.9       0       0           5,179.6      r04_partition_route.rst
R8    8b77620   acq_part  whole signoff   +14.1     0.0        +3.0       0       0           5,167.0      r05_partition_signoff.rst
R9    c8e4b72   acq_top   global route    n/a       n/a        n/a        10,334  n/a         4,861.0      r06_top_first_pass.rst
                          (overflow)
R10   cb343d1   acq_top   clock tree      -4.6      -7.9       +6.9       n/a     n/a         5,225.4      r06_top_first_pass.rst
R11   ab5dde8   acq_top   detailed route  -423.9    -52,520    -84.3      5,713   9,575       5,225.4      r06_top_first_pass.rst
R12   929f0da   acq_top   global route    n/a       n/a        n/a        951     n/a         n/a          r07_top_corridors.rst
      (partly)            (50 rounds)
R13   929f0da   acq_top   global route    n/a       n/a        n/a        17,055  n/a         n/a          r07_top_corridors.rst
                          (15 rounds)
R14   48ad566   acq_top   global route    -415.4    -70,247    +5.8       674     n/a         5,309.9      r07_top_corridors.rst
                          (25 rounds)
R15   76534d5   acq_top   global route    -83.8     n/a        -28.8      0       n/a         n/a          r08_top_band.rst
                          (11 rounds)
R16   ea59d69   acq_part  whole signoff   +14.1     0.0        +3.0       0       0           5,167.0      r09_top_route.rst
R16   ea59d69   acq_top   whole signoff   -6.3      -6.3       -16.4      0       792         5,204.7      r09_top_route.rst
R17   (not      acq_top   global route    n/a       n/a        n/a        733     n/a         n/a          r09_top_route.rst
      kept)                (stopped)
R18   (working  acq_top   detailed route  -96.3     -832.2     n/a        0       75          n/a          r10_top_rows.rst
      tree)               (ECO stopped)
R19   ebdb5f7   acq_top   whole signoff   -245.6    -8,266     +4.5       0       0           5,370.1      r10_top_rows.rst
R20   8f2bf02   acq_part  whole signoff   +14.1     0.0        +3.0       0       0           5,167.0      r11_top_grid.rst
R20   8f2bf02   acq_top   whole signoff   -97.9     -558.4     -20.7      0       5           5,271.2      r11_top_grid.rst
R21   6d64f92   acq_top   whole signoff   -97.8     -558.3     +5.1       0       3           5,272.6      r11_top_grid.rst
R22   bb05b38   acq_top   whole signoff   -27.4     -57.0      -2.5       0       1           5,374.8      r12_top_clock_paths.rst
R23   d2bc3ba   acq_top   whole signoff   -3.6      -3.6       +4.9       0       0           5,234.6      r13_top_clock_network.rst
R24   5a59134   acq_top   whole signoff   +22.7     0.0        +3.6       0       0           5,333.0      r14_top_rc_correlation.rst
R25   b9b2ef6   acq_top   whole signoff   +16.2     0.0        +4.2       0       0           5,327.0      r15_top_eco_slew.rst
R26   1356b2d   acq_top   whole signoff   -79.0     -79.0      +5.8       0       0           5,333.3      r16_top_views_with_wires.rst
R27   9228541   acq_top   whole signoff   +10.0     0.0        +5.8       0       0           5,332.9      r17_top_over_macro_route.rst
R28   68918bf   acq_part  make signoff    +14.1     0.0        +3.0       0       0           5,167.0      r18_make_signoff.rst
R28   68918bf   acq_top   make signoff    +10.0     0.0        +5.8       0       0           5,332.9      r18_make_signoff.rst
R29   (branch   acq_top   detailed route  n/a       n/a        n/a        n/a     26          n/a          r19_top_clock_trial.rst
      bf05bea)            (trial)
R30   6b0f942   acq_part  whole signoff   +20.0     0.0        +4.0       0       0           5,217.1      r20_relayout_after_mends.rst
R31   74437a6   acq_top   detailed route  -26.0     -47.0      +5.1       0       n/a         5,389.2      r20_relayout_after_mends.rst
                          (stopped)
R32   188506d   acq_top   ECO, 1 of 6     -75.4     -75.4      -3.5       0       0           n/a          r20_relayout_after_mends.rst
                          sessions (lost)
R33   b97fa9d   acq_part  whole signoff   +20.0     0.0        +4.0       0       0           5,217.1      r20_relayout_after_mends.rst
R33   b97fa9d   acq_top   whole signoff   +15.0     0.0        +6.0       0       0           5,385.0      r20_relayout_after_mends.rst
R34   01a2834   acq_part  whole signoff   +23.6     0.0        +3.7       0       0           5,206.3      r21_plateau_hold.rst
R34   801385c   acq_top   detailed route  -53.6     -94.6      +5.7       0       28          5,273.6      r21_plateau_hold.rst
R34   a4b014a   acq_top   whole signoff   +13.6     0.0        +4.9       n/a     1           5,215.7      r21_plateau_hold.rst
                          (FAIL: routing,
                          clocks)
R35   801385c   acq_top   global route    -20.7     n/a        n/a        n/a     n/a         n/a          r21_plateau_hold.rst
      (trial)             (R33 placed)
R36   f0b6e14   acq_top   final (route    +13.6     0.0        +0.9       n/a     1           5,330.0      r21_plateau_hold.rst
                          repair before
                          slew stage)
R36   9f3d009   acq_top   whole signoff   +13.3     0.0        +0.9       n/a     0           5,216.2      r21_plateau_hold.rst
R37   777b391   acq_part  whole signoff   +23.6     0.0        +3.7       0       0           5,206.3      r22_clean_rebuild.rst
R37   777b391   acq_top   clock-sink      -45.9     -45.9      +4.9       n/a     1           n/a          r22_clean_rebuild.rst
                          moves
R37   00f48c7   acq_top   whole signoff   +13.3     0.0        +0.9       n/a     0           5,216.2      r22_clean_rebuild.rst
R38   fc78308   acq_top   whole signoff   +12.0     0.0        +0.8       n/a     0           5,216.7      r22_clean_rebuild.rst
      (trial)             (40 ps clock-
                          slew target)
====  ========  ========  ==============  ========  =========  =========  ======  ==========  ===========  ===========================

Hold in R2 is the SS figure with ideal clocks, read from the placement report. R3 did not report hold.
In R5 and R7 the slacks are signoff's, on extracted parasitics, with hold at FF, and the DRC column
counts the router's violations. The kit's KLayout DRC deck was not run.
The R2 area is 54.3% of the 7,152 um2 core, as that run reported it. R6's WNS is that of the bounded
crossings (``set_max_delay``), the worst group. Its clocks have clk_dsp +62.5 ps, clk_div2 +203.6 ps and
pclk +4,541 ps. R6 was placed by ``flow/place.tcl`` with the level settings of ``flow/settings_top.tcl``
(no routability-driven placement) applied.
R8's slacks and area are signoff's (``runs/signoff.csv``). R9's overflow is that of three rounds of
global route on the placed top, and its area that of the placement. R10's figures are the flow's, at SS
for setup and at FF for hold, each from a session with that corner alone, on placement parasitics.
R11's slacks are signoff's, with hold at FF. Its overflow is that left by the global route that it was
detailed-routed from, and its DRC count is the router's after two rounds.
R12 ran the corridors without placement blockages on a working tree that 929f0da then completed, and
its global route was stopped at 50 rounds without converging. R14's slacks are the flow's on the global
route at SS, with hold at FF after the hold sessions, and its area is that of the global route stage
before them.
R15's slacks are the flow's on the global route at SS after its repair, with hold at SS before the hold
sessions, which were cut off when the machine was replaced. Its total negative slack and area were not
read before then.
R16's slacks and areas are signoff's (``runs/signoff.csv``). The top's setup figure is the functional
mode at SS, and its hold figure the shift mode at FF, since functional hold was met at every corner. Its
DRC column counts the router's violations left after the ECO, and its overflow is that of its global
route. R17 changed the global route of R16's tree database outside the flow and was dropped.
R18 ran the corridor rows and turning zone on a working tree between 5169ce5 and ebdb5f7, without the
exit latch and SRAM-top changes. Its slacks are the flow's on the global route at SS before the hold
sessions, and its DRC column counts the detailed route's violations. It was stopped in its ECO's second
session. R19's slacks and area are signoff's (``runs/signoff.csv``); its hold figure is the worst of both
modes at FF, and its DRC column counts the router's violations left after the ECO.
R20 rebuilt both levels from an empty build folder. Its slacks and areas are signoff's
(``runs/signoff.csv``); the top's hold figure is the worst of both modes at FF, and its DRC column counts
the router's violations left after the ECO, which sign-off's routing check also finds.
R21 took R20's ECO database through the FF hold stage of 6d64f92, the final stage and sign-off; its
figures are read the same way.
R22 ran the top from the power grid stage to sign-off on bb05b38; its figures are signoff's, read the
same way, and its DRC column is sign-off's routing check.
R23 ran the top from its floorplan on d2bc3ba to sign-off (run at 2836f98, which changes only
records); its figures are signoff's, read the same way (global route: +31.7 ps on estimates; detailed
route: 17 violations).
R24 ran the top from its floorplan on 5a59134 in a build folder of its own, and was signed off at
a2a3e75 and after; its figures are signoff's, read the same way (detailed route: 4 violations;
extraction after the first ECO session: -3.5 ps at SS).
R25 ran the top from its floorplan on b9b2ef6 in a build folder of its own (its route repair and
final stages at 15c87c4), and was signed off at b1e32e2; its figures are signoff's, read the same way
(detailed route: 1 violation; extraction after the first ECO session: +139.1 ps at FF, hold -13.0 ps).
R26 ran the top from its placement on 595fe1c, on the floorplan and power grid of a first start at
9e3ba2d, and its slew stage and final stage on 1356b2d; it was signed off at 1356b2d (``SIGNOFF FAIL``,
the pending rows for its two misses written after it) and at 51dacc1 (``SIGNOFF OPEN``). Its figures
are signoff's, read the same way (detailed route: 3 violations; extraction after the first ECO session:
+143.7 ps at FF, hold -13.0 ps).
R27 ran the top from its ECO on R26's detailed route (the stamps of every stage up to the route
matched). Its make started at 47982b9, and its slew stage ran the script of 9228541, which changes only
that script, a Makefile comment and the design review. It was signed off at 050adc9, which changes only
the pending rows (``SIGNOFF PASS``). Its figures are signoff's, read the same way.
R28 is ``make signoff`` in a clean clone with an empty build folder of its own. It started at fe2c606,
was stopped in the top's detailed route by the end of a work session, and was resumed in the same
clone at 68918bf, which changes only the slew stage and the README. Both levels rebuilt to the same
netlist, DEF and stage reports as the builds signed off before (R27 and the partition at b9b2ef6), and
both whole sign-off runs give ``SIGNOFF PASS``. Its figures are signoff's, read the same way.
R29 is a trial of the top's tree stage on the branch ``clock-balance`` (bf05bea), not merged. The branch
was kept only in the checkout of the machine that ran it and is not in the repository; its record
describes its changes. Its make run reached the ECO; its DRC column counts the detailed route's violations, and its clock figures are
in its record.
R30 and R31 lay both levels out again after the RTL mends of e58b013 and 6b0f942, in a clean clone with
an empty build folder. R30's figures are signoff's, read the same way; its sign-off ran at 74437a6.
R31 is the top's first run on R30's views. Its figures are the flow's, after the global route and its
hold sessions (setup at SS, hold at FF in both modes); it was stopped in the detailed route when the
``scan_en`` tree of 188506d replaced its placement. R32 ran the top from its placement at 188506d;
its row gives the flow's figures after the global route's hold sessions, and its DRC column the detailed
route's violations. It was lost in its ECO stage with the machine that ran it.
R33 runs both levels again from a clean clone of b97fa9d. Its partition row is signoff's and equals
R30's. Its top row is signoff's, read the same way: the top gives ``SIGNOFF PASS`` on the RTL before
01a2834.
R34 lays both levels out again after the plateau hold of 01a2834, in a clean clone with an empty build
folder. Its partition row is signoff's (sign-off at 7852332). Its top ran from the floorplan at
801385c, in the same clone; its row gives the flow's figures after the global route's hold sessions
(setup at SS, hold the worst of both modes at FF), the detailed route's violations and the area of the
global route stage. Its second row is signoff's, read the same way, for the top built from the ECO on
at ebc92fa to a4b014a and signed off at a4b014a, with the one route violation that sign-off's routing
check reports; the top gives ``SIGNOFF FAIL`` on its routing and clocks checks.
R35 ran the top's tree stage and global route of 801385c on R33's placement, in a clone of its own. Its
setup figure is the flow's at SS after the global route's hold sessions; its other figures were not
read into this table, and its clock figures are in its record.
R36 runs R34's top again from the stage after the clock-sink moves, on R34's database, with the
clock-slew stage and the route repair's closing of an obstruction's side. Its first row gives the final
stage's figures at f0b6e14 in R34's clone (hold the worst of both modes at FF, area with taps), where
the route repair still ran before the slew stage, and the slew stage's one new route violation; its
sign-off there was stopped once the routing, clocks and slack checks had run. Its second row is
signoff's for the database of b274625, where the route repair runs last, built in a new clone from a
copy of that build folder and signed off at 9f3d009: the top gives ``SIGNOFF PASS``.
R37 builds both levels from a clean clone of 777b391 at the Makefile's thread counts. Its partition row
is signoff's and equals R34's. Its first top row gives the ECO's figures at SS after its fifth session (the
sixth was discarded), the worst FF hold of the ECO's sessions and the clock-sink stage's one route
violation; the top then went on from the clock-slew stage at 00f48c7, and its last row is signoff's
for the final database that a clean checkout builds: ``SIGNOFF PASS``, with R36's figures.
R38 is a trial on R37's build: its clock-slew stage ran outside make at a 40 ps target, which gave
two partitions' clock drivers stronger sizes, and the stages after it ran in make; its row is
signoff's, with R37's partition sign-off run beside it.
