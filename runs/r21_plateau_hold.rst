.. ============================================================================
.. r21_plateau_hold.rst  R34 and R35, the plateau hold and the top's clock tree
.. ============================================================================

================================================================
R34 and R35: the plateau hold and the top's clock tree
================================================================

Cause
=====

A position that passes alone two or more failing positions before a plateau's main run formed a run
of its own, was decided first and was reported before the main run ended, so the window froze on a
centre outside the fine search and the main run gave a second detection (design review, AF-7). The
partition now holds a detection until the first word with ``W`` - ``c`` >= 104 (01a2834). Every stage
of the partition depends on it, and the top reads the partition's views, so both levels are laid out
again in a clean clone with an empty build folder of its own. That run is R34.

R33's flat clock figures were also worse than R27's, which were the best the tree of the same scripts
had given. R35 is the trial, on R33's placement, that found where and changed the tree stage.

R34, the partition
==================

The partition ran ``make LEVEL=acq_part THREADS=4 final views`` at 01a2834 in 60 minutes. Its whole
sign-off run, at 7852332 (which adds the benches, the model and the documents), gives:

.. code-block:: text

   SIGNOFF PASS acq_part: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults, record
   setup/func/SS   0.023632 ns (at least 0), sample[6]_reg/QN to u_products.sym_im[0][8]_reg/D
   hold/func/FF    0.00368 ns (at least 0), u_stream.stage_data[8][62]_reg/QN to
                   u_stream.stage_data[12][65]_reg/SI
   drop/VDD        0.51032 % (at most 0.8)
   drop/VSS        0.57937 % (at most 0.8)
   lines           100 % (at least 90), 226 of 226 covered
   all             100 % (at least 85), 30 of 30 caught
   control         100 % (at least 70), 20 of 20 caught

The record check was not applicable, since the run wrote ``runs/signoff.csv`` (``--record``). The
comparison with R33's partition, on the RTL before the hold, is listed below.

=================================  ========================  ========================
Figure                             R33 (b97fa9d)             R34 (01a2834)
=================================  ========================  ========================
Synthesized cells                  28,076                    28,034
Placed cells with taps             33,141                    33,088
Utilization                        56.72%                    56.61%
SLVT share                         7.57%                     7.43%
Setup at SS (sign-off)             +19.98 ps                 +23.63 ps
Hold at FF (sign-off)              +4.0 ps                   +3.68 ps
Static drop VDD / VSS              0.516% / 0.587%           0.510% / 0.579%
Hold-fix share (``make targets``)  0.376%                    0.381%
Clock insertion at SS (final)      189.7 to 206.5 ps         191.1 to 212.1 ps
Bench latency figure               15 cycles                 20 cycles
=================================  ========================  ========================

``make targets LEVEL=acq_part`` passes and ``make scan-shift`` passes (4 chains, 5,999 flops, 0 wrong,
564 s of simulation). The partition's bench now has the run ``+test=edgerun``, which fails on the RTL
before 01a2834 with 13 detections away from any header (9 lone runs reported first, 4 trailing runs
reported second) and passes on it.

R35, the top's clock tree on R33's placement
============================================

R33's flat run read ``clk_dsp`` insertion 673.5 ps at ``lockup_30_157`` and skews of 526.8, 147.6 and
162.0 ps, against R27's 653.6, 511.8, 118.4 and 159.7 ps. R27's databases no longer exist, so R33's
were read stage by stage against the figures that R29's record keeps for R27 (SS, mean of the early
and late arrival, each sink at its active edge):

=================================  ===============  ===============
Tree stage                         R27              R33
=================================  ===============  ===============
Partition pins (pad outputs)       317.8 to 322.3   318.2 to 323.2
Latest ``clk_dsp`` latch           600.1            596.6
``clk_div2`` sinks                 465.1 to 531.8   462.5 to 530.8
``pclk`` sinks                     429.3 to 545.9   426.7 to 523.8
=================================  ===============  ===============

The tree stage did not regress. The extra delay appears at the global route, on a few long clock nets
through the east corridor between the keep-out and SRAM 4, which the east read bus already fills, or
across SRAM 4:

- ``clk_east_corridor`` is routed 158.7 um with 60 um on M2 and M3, and its stage takes 126.7 ps
  against 96.7 ps for its west twin and 82.5 ps at the tree stage. The partition pins come out at
  338.1 to 405.2 ps (R27 335.1 to 369.3).
- ``lockup_30_157``, the entry latch of chain 30 into ``u_part7``, is placed in logic column 4 and hung
  on that column's capture branch behind its pads. It opens on the falling edge, which the pads delay
  about 60 ps more than the rising edge that the branch is padded to, and it took the east side's
  lateness on top.
- the tree builder's path to the latest ``clk_div2`` sink (``lockup_23_132``, 679.3 ps, in the centre)
  runs out to column 4 and back; ``clknet_3_6_0`` is routed 119.6 um around SRAM 4, from 530.8 ps at
  the tree stage to 634.1 ps routed. The same leaves clock ``capture_word[221..247]``, which is why the
  global route's FF hold read -57.3 ps on 358 ``rd_data`` endpoints and R33 ended with 1,083
  domain-crossing hold cells (R27: 0.303% of the area, R33: 1.466%).
- the latest ``pclk`` sink (``lockup_5_46``, in the west band) is reached from the mux through the
  centre, out to column 4 and back across SRAM 4, from 510 ps at the tree stage to 621.6 ps routed.

A global route of R33's tree database with the 203 ``scan_en`` tree nets left out gave the same
figures within a few ps, and the sink counts are unchanged (2,782 ``clk_div2``, 1,476 ``pclk``), so
neither the ``scan_en`` tree nor the RTL mends cause it. Why R27's routes of the same nets came out
better was not shown, since its databases are gone.

801385c gives the scan entry latches (lockups whose output reaches a partition) a branch of their own
beside their column's driver, or one from the centre, padded at their own edge and never setting a
column's target, and splits ``clk_div2`` into a tree above the keep-out, one in the west and one in
the east, each padded to the latest. A first try that put the entry latches on the exit branch raised
columns 0 and 4 to 7 by about 25 ps and was dropped. ``make LEVEL=acq_top THREADS=4 grt`` from the
tree stage on R33's placement, in a clone of its own, gives:

=================================  ===============  ===============  ===============  ===============
Figure (SS, ps)                    R33 tree         R35 tree         R33 global       R35 global
                                                                     route            route
=================================  ===============  ===============  ===============  ===============
Partition pins                     325.0 to 336.0   325.6 to 337.6   368.2 to 438.9   353.7 to 380.6
``clk_dsp`` sinks                  133.3 to 596.6   177.4 to 531.2   142.6 to 673.0   182.3 to 571.0
``clk_div2`` sinks                 462.5 to 530.8   494.9 to 579.8   515.0 to 656.6   520.6 to 616.0
``pclk`` sinks                     426.7 to 523.8   426.7 to 523.7   486.9 to 644.9   490.8 to 667.3
Hold cells, global route (func     1,427 / 469      139 / 230
FF / shift FF)
=================================  ===============  ===============  ===============  ===============

The ``clk_div2`` spread at the tree stage is wider, and pays off only once routed. The ``pclk`` tree is
unchanged, and its figure varies with the route: a second global route outside make gave 141.8 ps of
skew against R33's 138.8 ps. R35 ran no detailed route, extraction or flat run.

R34, the top
============

The top ran ``make LEVEL=acq_top THREADS=4 grt`` at 801385c in the same clone as the partition, from
its synthesis on R34's views, and then ``make LEVEL=acq_top THREADS=4 final``. Its global route had no
overflow. The global route's hold sessions read:

.. code-block:: text

   5_1_grt_hold_ss_func_slack.txt     ss  setup  -53.6 ps  TNS -94.6 ps  2 violators
   5_1_grt_hold_ss_func_slack.txt     ss  hold   +23.1 ps
   5_1_grt_hold_ff_func_slack.txt     ff  hold    +6.0 ps
   5_1_grt_shift_hold_ff (repaired)   ff  hold    +5.7 ps
   5_1_grt_shift_hold_ss (repaired)   ss  hold   +23.1 ps
   5_1_grt_clock.txt                  clk_dsp sinks 184.3 to 579.2 ps (R33 142.6 to 673.0)

The setup misses are the bounded ``pclk`` to ``clk_dsp`` crossings from ``sc_enable[2]_reg`` and
``sc_enable[0]_reg`` to ``u_capture.sc_copy_q``, which the ECO's setup repair takes on. Before the
repair the global route read -22.9 ps of hold at SS on 7 endpoints, against -80.1 ps on 247 in R33.

R35, ``pclk`` trials
====================

The tree builder builds ``pclk_int`` over the whole strip. It splits off the registers under
``clkbuf_regs_0_`` in the centre and sends part of the west band back from column 4 across SRAM 4,
where the latest sinks lie (``lockup_6_45`` and ``lockup_5_46``, 645 to 667 ps at the global route);
the earliest are the free registers of the west band and the east. Three changes to the tree stage
were tried on R33's placement, outside the repository, and none was kept:

- ``pclk`` regions padded to the latest region: the west region was padded up to the slow east one
  while the gated reference registers stayed early (tree stage 447.3 to 632.3 ps).
- a buffer on ``pclk_int`` for each region: the tree builder then treats the buffer's input as a sink,
  hung the west buffer on a leaf of the gates' tree in the east and ran a wire back west, so the west
  region stood at 549 ps before any pad.
- ``pclk_int`` driving only a west buffer and an east trunk, the trunk driving the 32 clock gates and
  the 79 east registers on separate nets, both regions padded to the mean of the 1,047 gated
  registers (two versions, with the gates' net built by the tree builder or not).

The figures of the last change at SS, mean of the early and late arrival, with the global route run
once outside make, are listed below. The flow's own global route of these versions was not run.

=================================  ===============  ===============  ===============  ===============
Figure (ps)                        R33              801385c          Trunk, gates     Trunk, gates
                                                                     direct           by the builder
=================================  ===============  ===============  ===============  ===============
``pclk`` at the tree stage         426.7 to 523.8   426.7 to 523.7   526.6 to 617.3   546.8 to 617.7
``pclk`` at the global route       459.9 to 598.7   458.9 to 600.7   557.2 to 697.9   565.8 to 677.9
Partition pins, global route       341.2 to 390.0   339.6 to 372.7   346.6 to 395.6   346.3 to 402.6
Latest ``clk_dsp``, global route   634.3            566.9            592.8            590.0
``clk_div2``, global route         504.8 to 637.1   520.0 to 618.6   516.3 to 633.4   520.3 to 604.0
=================================  ===============  ===============  ===============  ===============

The last version narrows ``pclk`` to 112.1 ps but makes the partition pins 20 to 30 ps later, because
its east trunk stands at the head of the east corridor beside ``clk_east_corridor``, whose buffer then
routes 20 ps slower. The two versions differ by 28 ps at the global route with the same east
structure, so one global route is worth roughly 15 to 20 ps either way on ``pclk``.

A fourth version moved the east trunk into the band east of the foot of the east corridor, put the east
and gate drivers in the band, and padded the gates, west and east branches to the latest of their three
means. The flow's own global route on R33's placement gave:

=================================  ===============  ===============
Figure, flow's global route (ps)   801385c          Fourth version
=================================  ===============  ===============
``pclk`` sinks                     490.8 to 667.3   556.1 to 680.4
Partition pins                     353.7 to 380.6   347.0 to 393.6
Latest ``clk_dsp``                 571.0            568.0
``clk_div2`` sinks                 520.6 to 616.0   518.5 to 622.8
=================================  ===============  ===============

Its ``pclk`` gain was 52 ps in that route but 5.9 ps in a second global route outside make, inside the
route-to-route variation, while ``u_part4`` came about 10 ps later in both and the west partitions 22 ps
later in the second, where detailed placement moved the west driver and its pads into logic column 3
and ``pclk_int`` broke up the route of ``clk_west_corridor``. It was not kept. The scripts of these
trials are not in the repository.

Reach of the hold
=================

``tests/cases/edge_reach.py`` (default arguments, with the headers of ``tests/cases/edge_runs.py``)
counts, over 1.4 million random headers at each threshold and noise, the headers whose passing positions
are one lone position and one main run with the centre in the fine search range. ``lead_in_reach``
counts the lone positions before the main run that lie at most 31 symbols before the header,
``lead_beyond_hold`` those of them whose main run ends more than 44 symbols after the lone position,
and ``trail_beyond_hold`` the lone positions more than 44 symbols after the centre:

.. code-block:: text

   thresh  noise  headers    lead  lead_in_reach  lead_beyond_hold  max_lead_span  trail  trail_beyond_hold
       64   4.00  1400000     618            278                 8             50    193                 36
       64   6.84  1400000     600            319                 5             50    178                 37
       64   8.00  1400000     637            356                 7             50    189                 40
       96   4.00  1400000     224            215                 0             40      0                  0
       96   6.84  1400000     257            248                 0             40      5                  2
       96   8.00  1400000     244            236                 0             40      5                  2
      128   4.00  1400000     211            211                 0             30      2                  0
      128   6.84  1400000     292            292                 0             32      4                  0
      128   8.00  1400000     338            338                 0             30      5                  0
      192   4.00  1400000     158            158                 0             18     17                  0
      192   6.84  1400000     176            176                 0             16     30                  0
      192   8.00  1400000     201            201                 0             20     47                  0

From 96 upward every lone position before the main run within the header's reach is replaced. At 64,
5 to 8 headers in 1.4 million have a lone position 28 to 31 symbols before the header, where the header
adds almost nothing to the metric, and a main run ending 16 to 21 symbols after it; that position is
reported instead of the main run. The lone positions that lie further out at 64 (up to 48 symbols before
the header) are passes on the data alone. A lone position more than 44 symbols after the centre gives a
second detection, which the top ignores while the window is frozen. Holding a detection while a run is
still open would reach further, but every detection would then wait past the 20-cycle latency whenever
such a run follows it, and ``det_pos`` could pass 126, the most that NEWEST carries; it was not tried.

The counts above take 44 symbols as the reach of the hold, which is what holds when ``rx_valid`` can
have gaps. On a continuous stream the word that decides a run ending up to 52 symbols after the held
centre enters no later than the word that reports it (interface specification, section 4.3). The
``lead_beyond_hold`` cases, whose spans are at most 50 symbols, are then replaced by the main run, and
the ``trail_beyond_hold`` cases include lone positions 45 to 52 symbols after the centre, which are then
discarded. Both columns are upper bounds; they were not counted again with the reach of 52.

The detailed route took 1 h 43 min on 8 threads and ended with 28 violations, all within about 1 um
of (245, 25), at the east edge of the keep-out where the east corridor meets the band (R33: 0):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28.
   detailed route: 28 violations are left
   14 Lef58SpacingEndOfLine or EolKeepOut, 10 shorts, 4 metal spacing, on M2 to M7 and V3

First ECO, at 801385c
---------------------

The work session that ran the detailed route ended in the ECO's first session. The next one resumed
``make LEVEL=acq_top THREADS=4 final`` in the same clone; no session had been kept, so the ECO started
from the routed database and ran five of its six sessions (12:18 to 14:17, 8 threads):

.. code-block:: text

   session       result  cells  setup after  hold after  violations
   1 func FF     kept    74     +61.3        +5.8        1
   2 func SS     kept    11     -30.5        +11.7       1
   3 shift FF    kept    12     +858.6       +4.8        1
   4 shift SS    (2 minutes; its summary was overwritten by the rerun before it was read)
   5 func SS     kept    0      -30.5        +11.7       1

The -30.5 ps of sessions 2 and 5 is the output ``res_phase``, whose budget the sessions measured from
the entry latch ``lockup_17_157``: they read the constraints before the SPEF, and the reference
register of the port budgets was chosen on timing without wires (design review, CR-22). On session 5's
database and SPEF, read outside make with the constraints after the SPEF, the reference is
``det_pos[64]_reg``, ``res_phase`` has +50.4 ps, and the input path into ``u_capture.rx_tap_q[7]_reg``
reads -45.4 ps, which the sessions never saw. ebc92fa reads the constraints after the first
extraction in the ECO, clock-sink and slew sessions; the ECO's stamp changed, and the stage ran again
from the routed database.

Falling-edge clock sinks
------------------------

A flat ``func`` SS session (``checks/flat_timing.tcl``) on the routed database, with R34's partition
sign-off outputs and an extraction of the route (the top's SPEF then lacked the ``scan_en`` nets named
as instances, so its annotation checks failed; it is not a result), gave the clock figures before any
ECO:

.. code-block:: text

   check insertion_clk_dsp: PASS  max 598.7 ps, mean 571.7 ps, at u_part4/u_stream.stage_data[10][181]_reg/CLK
   check skew_clk_dsp: FAIL  407.4 ps over 48830 sinks, 191.3 to 598.7 ps
   check skew_clk_div2: FAIL  115.6 ps over 2782 sinks, 532.4 to 648.0 ps
   check skew_pclk: FAIL  164.8 ps over 1476 sinks, 486.8 to 651.6 ps

Every figure but ``pclk``'s is better than R27's (653.6, 511.8, 118.4 and 159.7 ps). The latest
``pclk`` sink is the lockup latch ``lockup_6_46``, which opens on the falling edge and hangs on
``clkbuf_leaf_28_pclk_int_regs``, whose falling edge arrives 48.8 ps after its rising edge (SS, mean
of early and late); the next ``pclk`` sink is 46 ps earlier. Every ``pclk`` and ``clk_div2`` leaf shows
40 to 57 ps between its rising and falling edges. Leaves 100 ps earlier lie within 20 um of the latch
(design review, CR-23). 298e8b7 adds a stage after the ECO that moves such a sink. Its dry run on the
routed database chose one move, ``lockup_6_46`` to ``clknet_leaf_31_pclk_int_regs`` at 550.4 ps
predicted (from 651.6), which leaves ``pclk`` at 486.8 to 605.7 ps, and kept the ``clk_div2`` lockup
latches at the east end, which have no earlier leaf within 20 um.

Second ECO, at ebc92fa
----------------------

The clone was brought to ebc92fa and ``make LEVEL=acq_top THREADS=4 final`` run again at 14:28. The
stamps of every stage up to the detailed route were unchanged; the ECO's stamp had changed, so its six
sessions ran again from the routed database (14:28 to 16:19):

.. code-block:: text

   session       result     cells  resized  setup before/after  hold before/after  slew pins  violations
   1 func FF     kept       74     0        +77.5 / +77.5       -4.4 / +5.8        10 / 10    1
   2 func SS     kept       11     5        -45.7 / -72.0       +10.9 / +11.7      51 / 3     2
   3 shift FF    kept       12     0        +824.4 / +824.4     -3.3 / +4.9        1 / 1      1
   4 shift SS    unchanged  0      0        +746.1              +11.7              3          not routed
   5 func SS     kept       0      0        -67.4 / -45.9       +11.7 / +11.7      3 / 3      1
   6 func SS     discarded  0      0        -45.9 / -60.4       +11.7 / +11.7      3 / 3      1

The one setup miss left is the input path from ``rx7_valid`` to ``u_capture.rx_tap_q[7]_reg``: the
port lies at (401, 251) at the top of ``u_part7``'s column, and the placer put the capture flop and its
AND gate at (169.5, 31.3), west of the keep-out. The path runs down the east side and then 133 um west
on the net of ``place8113`` (52.6 fF, 439 ps of slew at the AND gate's input, against a limit of
320 ps), and the flop's clock arrives 72 ps before the port budget's reference. Session 2 sized the
path for +17.1 ps on its estimate, and its route gave -72.0 ps; session 5 won back 21.5 ps with a pin
swap. The slew stage, which splits a buffer-driven net with one load more than 60 um away at its
midpoint, is the next to take that net.

Clock sinks and the stages after the ECO
----------------------------------------

``make clock-sinks`` (298e8b7, reading the constraints after the SPEF from ebc92fa) moved one sink and
rerouted two nets in 16 minutes:

.. code-block:: text

   Before
     domain     sinks    min ps    max ps  rising max ps   skew ps
     clk_div2    2782     532.4     647.5          616.8     115.2
     pclk        1476     487.1     652.4          596.5     165.3
   moved lockup_6_46/CLK (pclk) from clknet_leaf_28_pclk_int_regs at 652.4 ps to
     clknet_leaf_31_pclk_int_regs, 550.7 ps predicted, driver 16.1 um away
   After, on the extraction of the rerouted database
     clk_div2    2782     532.4     647.5          616.8     115.1
     pclk        1476     487.1     605.1          596.5     118.0
   lockup_6_46/CLK now 553.6 ps (predicted 550.7)
   nets rerouted 2, routing violations 1

Nine ``pclk`` and eight ``clk_div2`` lockup latches more than 5 ps past their domain's latest
rising-edge sink were kept, with no earlier leaf within 20 um. The last FF hold session found nothing
missing (setup +77.2 ps at FF, hold +6.0 ps) and wrote the database unchanged.

The route's one violation is a metal spacing on M3 at (228.28, 25.0), between ``net11032`` and the
keep-out's obstruction at its top edge. The route repair stage stopped on it: the router names the
keep-out's shapes ``obstruction:`` with no name, a source that the stage had not met. 30e6ab2 lets the
stage pass over such a source, and ``make final`` went on from the route repair.

The route repair rerouted ``net11032`` and ended with the same violation, now at (242.35, 25.0): the
net runs from ``load_slew11032`` east of the keep-out to twelve loads west of it, and its M4 run along
the keep-out's top edge lands a via on M3 within spacing of the obstruction.

The slew stage (run at a4b014a; 842a3c4 added BUFx3 and BUFx12f to the sizes it takes, and a4b014a
changed only its comment) found three pins over the slew limit, each a single load 72 to 139 um from
its buffer, and split all three at their midpoints; none lay over a macro. The split of ``net8113`` at (236.2, 28.6) mended the ``rx7_valid``
path:

.. code-block:: text

   slew_pins_before 3   nets_split 3   drc_violations 1
   setup_wns_before_ps -45.8   setup_wns_after_ps 13.6   slew_pins_after 0

The final stage wrote the GDS at 17:34. Its timing sessions, one mode and corner each, read:

.. code-block:: text

   func   SS  setup +13.6 ps  hold +11.7 ps      func   FF  setup +120.9 ps  hold +6.0 ps
   shift  SS  setup +746.0 ps hold +11.7 ps      shift  FF  setup +824.4 ps  hold +4.9 ps
   cells 38,252 (taps 3,901), cell area 5,329.5 um2, SLVT 4.85%, hold-fix cells 2.56% of cell area
   0 antenna, unrouted, slew, capacitance or fanout violations

Sign-off, own checks and flat run
---------------------------------

``signoff run signoff/acq_top.toml -j 10 --record --out build/signoff_top_r34`` at a4b014a (17:35 to 18:06):

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M3: 1 ... net11032 and obstruction: ... at 242.361 25.008 um
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 78.044 ps (at most 60), lockup_16_158/CLK; 5 of 5088 pins over
           fail slew/shift/TT: 78.044 ps (at most 60), lockup_16_158/CLK; 5 of 5088 pins over
   SIGNOFF FAIL acq_top (not signed off): 27 passed; failed: routing, clocks; not applicable: frozen,
     antenna, rebuilt, faults, record
   setup_slack_ns=0.013612 hold_slack_ns=0.004917 cell_area_um2=5215.7 power_mw=243.73

Its slack check passes in every mode and corner, and so do LVS, DRC, equivalence, electrical, IR drop,
the bench (16 items), coverage (100% lines, 99.5% branches) and mutants (29 of 30, 17 of 20 control,
the same four survivors). The ``routing`` failure is the spacing violation that every route after the
detailed route kept (design review, CR-24). The ``clocks`` failure is at the exit latches of
``u_part4``'s four chains, ``lockup_16_158`` to ``lockup_19_159`` at x = 231 to 235 um, whose branch
buffer ``clk_exit4_buffer`` the tree stage set beside column 4's driver at x = 289 um (CR-25).

Own checks in the clone at a4b014a: ``make targets LEVEL=acq_top`` passes (utilization 49.41%,
channels 3.186 um, keep-out empty, SLVT 4.85%, hold-fix cells 2.556%), ``make top-views`` wrote its
views, ``make ir-sum`` passes (1.622% VDD, 1.359% VSS), ``make four-state`` passes, and ``make
scan-shift-top`` passes (32 chains, 52,952 flops, 0 wrong; simulation 1,168 s).

``make flat-timing`` on both levels' sign-off outputs (partition at 7852332, top at a4b014a) meets setup
(+13.6 ps at SS) and hold (+11.7 ps at SS, +3.7 ps at FF in both modes), holds ``scan_en`` inside the
partitions' window (158.7 to 1,528.4 ps) and misses only the clock-tree targets:

.. code-block:: text

   FAIL func SS: skew_clk_dsp FAIL 412.0 ps over 48830 sinks, 191.2 to 603.2 ps, limit 100 ps
   FAIL func SS: insertion_clk_dsp FAIL max 603.2 ps, mean 573.9 ps, at u_part4/u_stream.stage_data[10][181]_reg/CLK, limit 600 ps
   FAIL func SS: skew_clk_div2 FAIL 115.1 ps over 2782 sinks, 532.3 to 647.4 ps, limit 100 ps
   FAIL func SS: skew_pclk FAIL 118.2 ps over 1476 sinks, 487.6 to 605.8 ps, limit 100 ps

Each figure is below R27's (653.6, 511.8, 118.4 and 159.7 ps) and R33's (673.5, 526.8, 147.6 and
162.0 ps).

After sign-off, ``make LEVEL=acq_part THREADS=4 final views`` and ``make LEVEL=acq_top THREADS=4
final`` in the clone at a4b014a, whose flow, constraints and RTL are those of the commits that follow
it here, ran no stage at either level: every stage's content stamp matched.

The two misses then went into ``signoff/pending`` as ``acq_top:routing:rules/Metal_Spacing/M3`` and
``acq_top:clocks:slew/*/TT``. ``signoff run signoff/acq_top.toml --only routing,clocks -j 8`` in the
clone with those rows (10 minutes) printed both checks as ``OPEN`` with the same figures.

R36: clock-pin slew and the keep-out route, by ECO on R34's route
==================================================================

R36 mends R34's two sign-off misses on R34's own route, from the stage after the clock-sink moves on:
no stage up to ``5_3_clock_sinks`` ran again. It adds two things to the flow (f0b6e14):

- ``make clock-slew`` (``flow/clock_slew_top.tcl``), after ``make clock-sinks``, times the routed top at
  TT alone and gives each leaf net with a register clock pin over 50 ps a repeater like its driver,
  midway between the driver and those pins, which drives them and the loads within 10 um of them; a
  midpoint over a macro moves to the macro's edge on the side of the pins (design review, CR-25).
- The route repair reaches the side of an obstruction that a violation faces out to the next track, on
  every layer of the obstruction, for its own route (CR-24).

R34's sign-off had counted five pins over the slew limit, not only the four exit latches:

.. code-block:: text

   78.044 lockup_16_158/CLK        78.002 lockup_17_159/CLK       77.923 lockup_18_159/CLK
   77.682 lockup_19_159/CLK        70.624 u_reset.u_pclk_sync.sync_q[0]_reg/CLK
   44.494 lockup_16_156/CLK        (next, under the limit)

The router took ``clk_exit4`` from ``clk_exit4_buffer`` at x = 290 um down over SRAM 4 to y = 30 um and
back up to the latches at x = 231 to 235 um, on M2 to M7. ``u_reset.u_pclk_sync.sync_q[0]_reg`` hangs
on ``net8440``, which ``max_length8440`` at (303.0, 9.0) drives to three loads 64 to 94 um east of it.
Before the repeaters, a trial of the same stage that moved each such pin to a nearby leaf of its tree
found only leaves 23 to 30 ps later within 20 um (``clk_top`` leaves for the latches, ``clkbuf_stray_7``
for the synchroniser), which would have taken the synchroniser's scan-in hold of +16 ps at FF below 0;
it was not kept.

First pass, at f0b6e14 in R34's clone
-------------------------------------

The clone was brought to f0b6e14 and ``make LEVEL=acq_top THREADS=4 final`` run at 19:58. Only the new
stage and the stages after it ran. ``make clock-slew`` (8 threads):

.. code-block:: text

   Before: 5104 register clock pins, worst 78.0 ps at lockup_16_158/CLK, 5 over 50 ps, 5 over 60 ps
   clk_exit4: clk_slew_011056 (BUFx12_ASAP7_75t_L) at (253.2, 61.6) um drives 4 of its 4 loads,
     from (233.1, 62.8) um; driver clk_exit4_buffer at (290.1, 60.3) um; legalized at (252.3, 61.7)
   net8440: clk_slew_111057 (BUFx12f_ASAP7_75t_SL) at (348.9, 9.4) um drives 2 of its 3 loads,
     from (394.9, 9.9) um; driver max_length8440 at (303.0, 9.0) um; legalized at (349.9, 9.3)
   After: worst 44.5 ps at lockup_16_156/CLK, 0 over 50 ps; the exit latches 14.9 to 15.2 ps,
     the synchroniser 26.5 ps; TT setup +30.0 ps, hold +9.5 ps; routing violations 1 (net11032)

The last FF hold session found nothing missing (hold +0.9 ps) and wrote the database unchanged. The
route repair closed the keep-out's north side up to the next track, 25.029 um, on M1 to M7 and rerouted
``net11032`` to 0 violations (a strip over the 15 nm gap on M3 alone, tried first outside make, had
left the via in place as a short). The slew stage then split the same three nets as in R34, and the
first half of the ``rx7_valid`` net, ``net11060`` from ``place8113`` to the split at (236.2, 28.6),
got a via at (244.08, 25.0), again 15 nm from the keep-out's north edge. Sign-off of that database (``--out build/signoff_top_r35``, stopped after 33 minutes once the
checks below had run) passed every ``clocks`` item, clock-pin slew at TT included, and failed that
check only on the pending row that no longer matched; ``slack`` passed its 36 items, with hold
+0.87 ps at FF on ``ref_words[698]_reg`` to ``u_reset.u_pclk_sync.sync_q[0]_reg/SI``, whose clock the
repeater delays; ``routing`` failed on ``net11060`` alone.

Second pass: the route repair last, at b274625
----------------------------------------------

b274625 moves the route repair after the slew stage, so that it reroutes what any routed stage leaves
(``5_5_eco_slew``, then ``5_6_route_repair``, which feeds the final stage). The build folder of R34's
clone, with the stages above, was copied to a new clone of b274625, and ``make LEVEL=acq_top THREADS=4
final`` ran there at 21:26: the slew stage, the route repair and the final stage ran, and every earlier
stamp matched. The slew stage split the same three nets (setup -45.9 to +13.3 ps) and left only
``net11032``'s violation, at (228.24, 25.0); the route repair closed the north side as above and
rerouted ``net11032`` to 0 violations (54, 5, 4, 4, 4, 1, 1, 0 in its rounds). The final stage wrote the
GDS at 22:35:

.. code-block:: text

   func   SS  setup +13.3 ps  hold +11.7 ps      func   FF  setup +120.9 ps  hold +0.9 ps
   shift  SS  setup +731.7 ps hold +11.7 ps      shift  FF  setup +821.6 ps  hold +0.9 ps
   cells 38,254 (taps 3,901), cell area 5,330.0 um2, SLVT 4.85%
   0 antenna, unrouted, slew, capacitance or fanout violations

``signoff run signoff/acq_top.toml -j 10 --record --out build/signoff_top_r36`` in that clone, brought
to 9f3d009 (which takes the two rows of the top's misses out of ``signoff/pending``), 22:35 to 23:13:

.. code-block:: text

   PASS  routing      6 of 6 items passed         rules: 0 violations
   PASS  clocks       16 of 16 items passed
           slew/func/TT and slew/shift/TT: 44.494 ps (at most 60), lockup_16_158/CLK ... 0 of 5088 pins over
           port_skew/func/SS/clk_dsp: 0.038808 ns (at most 0.05), lockup_16_158/CLK at 0.5807, mean 0.5419
   PASS  slack        36 of 36 items passed
           hold/func/FF and hold/shift/FF: 0.000867 ns, ref_words[698]_reg/QN to
             u_reset.u_pclk_sync.sync_q[0]_reg/SI
   PASS  mutants      29 of 30 caught, 17 of 20 control caught (the same four survivors)
   PASS  coverage     100% of 658 lines, 99.548% of 221 branches
   SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.013268 hold_slack_ns=0.000867 cell_area_um2=5216.21 power_mw=243.732

The repeater on the exit latches' net clocks them later than before: they now set the ``clk_dsp`` port
skew at every corner (38.8 ps at SS, 30.7 ps at TT, 27.7 ps at FF, against 50; R34 16.4 ps at SS). The
repeater on ``net8440`` clocks the ``pclk`` reset synchroniser later too, and its scan-in hold from
``ref_words[698]_reg`` at FF fell from +16.3 ps (R34) to +0.87 ps, the level's worst; the last FF hold
session repairs only when a path misses (then to a margin of 6 ps), so it wrote the database unchanged. The partition's sign-off at f0b6e14 in
R34's clone (``--out build/signoff_part_r35``, 25 minutes at 4 jobs) gives ``SIGNOFF PASS acq_part``,
26 checks, with the same figures as at 7852332 (setup +23.63 ps, hold +3.68 ps); its record in
``runs/signoff.csv`` is unchanged.

``make scan-shift-top`` beside the sign-off passes: 32 chains, 52,952 flops, 0 wrong (simulation
1,563 s).

Own checks in that clone at b274625: ``make targets LEVEL=acq_top`` passes (utilization 49.42%,
channels 3.186 um, keep-out empty, SLVT 4.85%, hold-fix cells 2.556%), ``make top-views`` wrote its
views, ``make ir-sum`` passes (1.622% VDD, 1.359% VSS), and ``make four-state`` passes.

``make flat-timing`` on both levels' sign-off outputs (partition at f0b6e14, top at 9f3d009) meets setup
(+13.3 ps at SS) and hold (+11.7 ps at SS, +0.9 ps at FF in both modes), holds ``scan_en`` inside the
partitions' window (158.7 to 1,527.4 ps) and misses only the clock-tree targets:

.. code-block:: text

   FAIL func SS: skew_clk_dsp FAIL 423.0 ps over 48830 sinks, 191.2 to 614.2 ps, limit 100 ps
   FAIL func SS: insertion_clk_dsp FAIL max 614.2 ps, mean 573.9 ps, at lockup_16_158/CLK, limit 600 ps
   FAIL func SS: skew_clk_div2 FAIL 115.1 ps over 2782 sinks, 532.3 to 647.5 ps, limit 100 ps
   FAIL func SS: skew_pclk FAIL 118.2 ps over 1476 sinks, 487.8 to 606.0 ps, limit 100 ps

The latest ``clk_dsp`` sink is now ``u_part4``'s exit latch behind the repeater, 11 ps past R34's
latest (603.2 ps). Each figure is still below R27's (653.6, 511.8, 118.4 and 159.7 ps).

After sign-off, ``make LEVEL=acq_part THREADS=4 final views`` and ``make LEVEL=acq_top THREADS=4
final`` in that clone at 9f3d009 ran no stage at either level: every stage's content stamp matched.
