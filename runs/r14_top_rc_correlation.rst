.. ============================================================================
.. r14_top_rc_correlation.rst  Signal wire capacitance of the top's estimates scaled to the extraction
.. ============================================================================

===============================================================================
R24 Signal wire capacitance in the top's estimates scaled by 1.2 after R23
===============================================================================

R24 runs the top from its floorplan on commit 5a59134, in a build folder of its own, since R23's was
still in use for its sign-off. The partition was rebuilt first, since ``flow/common.tcl`` changed: its
routed and final databases and its netlist came out byte for byte the same as before (only the dates in
the SPEF and the GDS differ), so its views were not written again. This record holds what was read up
to its whole sign-off runs.

1 Cause taken from R23
======================

``make rc-correlation`` compares the global-route estimate of R23 (``5_1_grt.odb``) with the extraction
of its detailed route (the first ECO session's SPEF before repair), net by net, at SS:

- signal nets of 5 fF and more: 7 to 15% more wire capacitance and 21 to 27% more wire delay in the
  extraction than in the estimate; clock nets (double spacing) from 5 fF up within 6% in wire delay;
- setup at SS: +31.7 ps on the estimate, -45.0 ps (TNS -515.6 ps) on the extraction, with the same worst
  endpoints (``u_fine.u_select.entry_high[6]``, ``rd_data`` bits from SRAM 7); hold at SS +6.0 ps and
  -27.5 ps.

Every repair before the detailed route (placement, tree, global route and their hold sessions) worked
on the short figure: R21 went from +31.8 ps at global route to -98.6 ps extracted, and R23 from +31.7 to
-45.0 ps.

2 Change
========

- ``flow/common.tcl``: ``apply_parasitics`` scales the signal wire capacitance of M2 to M7 and of the
  placement estimate by the level's ``signal_cap_scale``, read from the platform's own figures; the
  clock wire figure and all resistances stay as they were. A level without the setting is unchanged.
- ``flow/settings_top.tcl``: ``signal_cap_scale`` 1.2. On R23's global route the scaled estimate reads
  setup -43.3 ps (TNS -387.4 ps) against -45.0 ps extracted; the extracted wire delay is then 1.01 to
  1.12 times the estimate on signal nets and 0.86 to 0.90 times it on clock nets of 5 fF and more (the
  estimate 11 to 16% high on clock wires), since the global-route estimate scales every net on a
  layer.
- ``make rc-correlation`` (``flow/rc_correlation.tcl``, ``flow/rc_correlation.py``): three sessions and
  a summary in ``build/acq_top/reports/rc_correlation``. It stops on a missing input, and its summary on
  a line that does not parse; both were seen to fail so.
- ``flow/clock_tree_top.tcl``: the ``pclk`` mux is fixed through the list of the two clock muxes, which
  is checked before; a comment names the stopped start of R23.

3 Results so far
================

From the flow's reports in R24's build folder:

- Placement: 34,758 cells, 4,930.1 um2 (R23: 33,773 and 4,841.0 um2), more repair buffers on the
  scaled estimate; setup met on estimates (+55.1 ps).
- Tree stage: 76 delay pads, 20 stray sinks moved, 1,044 clock cells and 752 nets dont-touch; no clone.
  Setup at SS -50.8 ps before repair and -10.8 ps after (on the scaled estimate; R23 -32.8 and +7.6);
  FF hold before the hold session 141 violators, worst -197.3 ps (R23: 169); after the sessions FF
  +4.5 ps, SS +8.0 ps.
- Global route: no overflow (17.0% of resources used); repair found 386 slew misses (741 buffers in
  351 nets) and 52 setup endpoints, and ended at +4.8 ps at SS on the scaled estimate (R23 +31.7 ps on
  the plain one); hold met after the sessions in both modes (func FF +6.0 ps, SS +9.5 ps; shift FF
  +4.2 ps, SS +22.1 ps). 5,366.4 um2 of cells (R23 5,243.6).
- Detailed route (10 rounds): 18,423 violations after the first, 4 after the last (R23: 17). Three lie
  in the spot east of SRAM 4 that held all of R23's, at (289.3 to 289.6, 28.0 to 28.3) um; one at
  (338.8, 14.8) um.
- ECO session 1 (func, FF): extraction before repair reads hold -15.2 ps at FF (R23 -28.2 ps); after
  131 cells (R23 365) and its route, +5.2 ps, with no routing violation (R23 78) and one slew miss at
  FF (R23 57).
- ECO session 2 (func, SS), extraction before repair: setup -3.5 ps on one endpoint, TNS -3.5 ps (R23:
  -45.0 ps on 27 endpoints, TNS -519.8 ps); hold +8.3 ps (R23 -15.2 ps). Its slew repair found 156
  misses with the 20% margin (R23 429) and inserted 129 buffers in 128 nets (R23 319); 348 nets to
  reroute (R23 1,062). After its route (no violation left): setup -30.3 ps, TNS -76.9 ps (R23 -219.6
  and -4,410.6 ps); slew misses at the limit 5 before and 16 after. Its repair on the 20% margin thus
  made more misses than it mended, which is CR-17 again, on a smaller scale.

4 ECO, hold stage and final stage
=================================

Each session's summary, as in R23's record (slack on the session's own corner, on the extraction before
its repair and after its route):

=======  ===========  =====  =======  =====  ==============  ============  ===========  ==========
Session  Mode/corner  Cells  Resized  Nets   Setup ps        Hold ps       Slew misses  Violations
=======  ===========  =====  =======  =====  ==============  ============  ===========  ==========
1        func FF      131    0        262    +79.9           -15.2/+5.2    1/1          0
2        func SS      129    29       348    -3.5/-30.3      +8.3/+7.6     5/16         0
3        shift FF     104    0        206    +832.2          -5.1/+3.5     2/2          0
4        shift SS     0      0        0      +710.9          +23.5         16           not routed
5        func SS      13     6        48     -30.3/+14.4     +7.6/+7.5     16/8         0
hold     func FF      0      0        0      +79.8           +5.8          1            not routed
=======  ===========  =====  =======  =====  ==============  ============  ===========  ==========

- The ECO added 377 cells in all (R23 884), and every one of its routes ended with no violation.
- The final stage and the GDS were written without error; 39,323 cells, 5,446.8 um2 with taps. Its
  two-corner report again gives false figures (setup -35.7 ps at SS, FF hold -113.4 ps).
- R24's build folder became ``build/acq_top`` (and the rebuilt partition ``build/acq_part``) after the
  final stage; every stage's stamp matched the checkout of a2a3e75 there, so no stage ran again.
  After the sign-off, the figures in a comment of ``flow/settings_top.tcl`` were corrected (the
  scaled estimate's delay ratios); the settings are an input of every top stage, so ``make final
  LEVEL=acq_top`` now reruns the top from its floorplan, with the same settings.

5 Sign-off
==========

First whole run (``signoff run signoff/acq_top.toml -j 12 --record`` at a2a3e75): ``SIGNOFF FAIL``, 25
checks passed; failed: slack and levels; open: clocks and electrical.

- Slack: every item passes, setup +22.7 ps at SS and hold +3.6 ps (R23: -3.56 and +4.9 ps). The check
  failed only on the pending row for R23's setup miss, since nothing failed under it; the row is removed.
- Levels: the partition's GDS in the build folder was written again by its rebuild (the same layout,
  new dates), and no partition sign-off run had judged that file. The power figure of that run
  (79.9 mW, against 243.2 mW for R23) leaves the partitions' power out for the same reason, and is not
  a result.
- Clocks: clock slew 61.38 ps at TT against 60 on one pin, ``u_reset.dsp_released_reg/CLK``, 47 um from
  its driver ``clkbuf_2_0_0_clk_top``; port-register skew passes. R23's ``clk_div2`` leaf across SRAM 4
  (119.9 ps) is gone.
- Electrical: 8 pins over the 0.32 ns slew limit at SS (5 at TT, 1 at FF; R23 20, 7, 5), no capacitance
  miss. The worst, ``place7471/A`` (0.443 ns), is driven by ``wire11921``, a BUFx2 that the ECO's second
  session inserted at 290.1 um, 66 um east of its load, across SRAM 4 (CR-17).
- Routing, DRC (240 windows), LVS, IR, equivalence, crossings, gate simulation, coverage and mutants pass.
- Own checks: ``make targets`` passes (utilization 49.74%, SLVT 4.86%, hold-fix cells 3.64%); ``make
  scan-shift-top`` passes (32 chains, 0 wrong).

The partition's whole run on its rebuilt GDS (``signoff run signoff/acq_part.toml -j 14 --record``)
gives ``SIGNOFF PASS``, 26 checks, with the same figures as before. Then, on the outputs of the first
top run and that partition run:

- ``make ir-sum``: passes, VDD 1.434% (0.472% + 0.963%), VSS 1.079% (0.500% + 0.579%).
- ``make flat-timing`` (``build/flat/summary.txt``):

  - func SS setup -0.2 ps on one endpoint, ``u_part5/cap_valid_reg`` to ``coarse[85]_reg``, a path out
    of the latest partition; sign-off, which times the partition's view, meets every path. Hold is met:
    func SS +7.5 ps, FF +3.0 ps, shift SS +22.4 ps, FF +3.0 ps; capture bus +67.9 ps at FF (an
    estimate).
  - ``clk_dsp`` at SS: insertion 617.2 ps at ``u_part5`` against 600 (R23 608.4 ps); the partitions'
    mean arrivals 557.1 to 607.6 ps, again 50 ps apart, each partition 20.5 ps wide; skew 522.0 ps
    from the early divider register (95.3 ps).
  - ``clk_div2`` skew 124.8 ps against 100 (R23 94.8 ps), from ``u_fine.u_fetch.capture_word[18]_reg``
    (472.5 ps) to the lockup latch ``lockup_30_132`` (597.3 ps); insertion 597.3 ps, met.
  - ``pclk`` skew 98.1 ps, met (R23 199.4 ps).
  - In shift mode 1,024 scan inputs behind the ``pclk`` clock gates stay untimed, as before.

The top was then signed off again as a whole run, with the stale slack row removed and the partition's
run in place (``signoff run signoff/acq_top.toml -j 14 --record``, on the same databases): ``SIGNOFF
OPEN``, 27 checks passed; open: clocks (the one pin above, 61.38 ps) and electrical (the 8 slew misses
above). Slack and levels pass; power reads 243.8 mW with the partitions counted.

6 Not checked
=============

The correlation figures rest on one design and one run (R23); the scale was not tried at other values.
