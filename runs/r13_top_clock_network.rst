.. ============================================================================
.. r13_top_clock_network.rst  pclk mux kept whole, clock network protected, keep-out obstruction on a track
.. ============================================================================

=====================================================================================
R23 pclk mux fixed before the tree builder, clock network dont-touch from the tree on
=====================================================================================

R23 runs the top from its floorplan on commit d2bc3ba (the floorplan, power grid and placement stages
of 58c8211, whose files they read are the same) to the whole sign-off run. The ECO stage was stopped
once, at the end of a work session, in its second session, and was run again from its first session
on the same routed database; the figures below are from the second start, whose first session gave
the same summary as the first start's.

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

3 Results up to the detailed route
==================================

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

4 ECO, hold stage and final stage
=================================

Each ECO session's summary (``5_3_eco_<n>_<mode>_<corner>_summary.txt``); slack is the session's own
corner on the extraction before its repair and after its route:

=======  ===========  =====  =======  =====  ==============  ============  ===========  ==========
Session  Mode/corner  Cells  Resized  Nets   Setup ps        Hold ps       Slew misses  Violations
=======  ===========  =====  =======  =====  ==============  ============  ===========  ==========
1        func FF      365    0        723    +136.7          -28.2/+0.3    57/57        78
2        func SS      386    103      1,062  -45.0/-219.6    -15.2/+13.0   132/175      614
3        shift FF     88     0        174    +863.2          -8.6/+6.0     101/101      0
4        shift SS     0      0        0      +765.2          +25.8         175          not routed
5        func SS      45     89       333    -219.6/-3.6     +13.0/+17.7   175/20       0
hold     func FF      0      0        0      +134.6          +5.3          5            not routed
=======  ===========  =====  =======  =====  ==============  ============  ===========  ==========

- The second session (func SS) lost 174.6 ps of setup to its own repair and route, as in R22 (-67.2 to
  -314.2 ps), and the fifth won it back (R22: to -27.4 ps; R23: to -3.6 ps). The route violations that a
  session leaves are taken up by the next session's route: the third session's route ended with none.
- The worst path after the second session (-219.6 ps, ``u_fine.u_select.reduce_count[2]`` to
  ``entry_high[6]``) runs through ``wire9707``, a BUFx2 that the session inserted at (193.4, 10.0) um: it
  drives 46.4 fF to loads at 268.7 to 286.5 um, on the far side of the keep-out (214.96 to 244.96 um,
  up to 25 um), with 307 ps of slew at its output and 518.8 ps at the far load. ``repair_design`` on
  a routed database has no source of parasitics for the nets that it makes (EST-0027: wire load models,
  which give no wire), so it sizes such buffers for a short net, and the route then goes round the
  keep-out or over an SRAM. ``repair_timing`` sets the routed database as its source and estimates its
  changed nets from the incremental global route. Setting that source for ``repair_design`` too, on
  R23's first session's output outside the flow, stopped with RSZ-0074 (no tree from the global route
  for a net of that session), and setting the placement source gave 407 slew misses and 302 buffers
  against 429 and 319. Neither was taken into the flow.
- The final stage and the GDS were written without error; the final stage's two-corner report gives
  false figures again (setup -91.3 ps at SS, FF hold -108.6 ps), which sign-off, one corner at a time,
  does not give.
- The tree stage's log (``4_1_cts.log``) is not R23's: a ``make`` at the start of the next work
  session found the tree stage's stamp out of date, since that stage had started before a comment was
  written into ``flow/clock_tree_top.tcl`` for commit d2bc3ba, and began the stage again; it was
  stopped after about a minute, before it wrote a database, and R23's tree databases were kept. The
  later stages' stamps matched. The tree stage's figures above were read from the log before.

5 Sign-off (whole run, commit 2836f98, which changes only records after d2bc3ba)
================================================================================

``signoff run signoff/acq_top.toml -j 7 --record``: ``SIGNOFF FAIL``, 25 checks passed; failed: routing;
open: slack, clocks, electrical. The routing check failed only on the pending row for R22's routing
violation, since nothing failed under it. With that row removed, ``signoff run --only routing`` (its own
``--out``) passes (6 of 6 items). The whole run was not repeated, so the last whole run's verdict stays
``SIGNOFF FAIL``; with the row removed it would be ``SIGNOFF OPEN`` unless another check changed.

- Routing: passes (R22: 1 violation). The pending row for it made the routing check fail, since
  nothing failed under it; it is removed.
- Slack: setup -3.56 ps at SS on one endpoint of 14,361, ``u_sram7.u_ram/rd_out[112]`` to
  ``rd_data[112]_reg/D``, a read chain from SRAM 7 (an estimate, on the SRAM's typical-only view).
  Hold is met in both modes at SS, TT and FF (R22: -2.5 ps at FF).
- Clocks: the port-register skew passes (R22: 80.3 ps against 50). Clock slew is 119.9 ps at TT
  against 60 on 6 of 5,088 pins, on the leaf ``clknet_leaf_84_clk_div2``: its BUFx8 stands at
  288.2 um, in the channel east of SRAM 4, and its 11 sinks reach from 249.2 to 302.2 um, so the net
  crosses SRAM 4 (253.7 to 287.0 um). The ``pclk`` clock slew of R22 (651.6 ps) is gone.
- Electrical: 20 pins over the 0.32 ns slew limit at SS (7 at TT, 5 at FF; R22: 152, 139 and 130),
  no capacitance miss. The worst, ``u_fine.u_mac.product[8][13]_reg/D`` (0.474 ns at SS) and
  ``wire6089/A`` (0.458 ns), hang on BUFx2 and BUFx3 buffers that the second ECO session inserted
  (``wire9433``, ``wire9438``), 68 and 80 um from their loads, across SRAM 4.
- DRC (240 of the die's 1,196 windows, as the deck draws them), LVS, IR (VDD and VSS), equivalence,
  crossings, gate simulation, coverage and mutants pass. Figures written to ``runs/signoff.csv``:
  setup -0.00356 ns, hold +0.0049 ns, cell area 5,234.6 um2, wire length 574,557 um.

6 Own checks on R23
===================

- ``make targets LEVEL=acq_top``: passes. Utilization 49.47%, channels 3.186 um, keep-out empty, SLVT
  5.37%, hold-fix cells 3.713% (2,666 cells, 194.35 um2; R22 6.40%).
- ``make ir-sum``: passes, VDD 1.436% (0.472% + 0.964%) and VSS 1.063% (0.500% + 0.563%).
- ``make scan-shift-top``: passes, 32 chains, 52,816 flops, 0 wrong.
- ``make flat-timing`` on the sign-off outputs (``build/flat/summary.txt``):

  - func SS setup -3.6 ps on one endpoint (the one sign-off finds); hold met everywhere: func SS
    +17.7 ps, FF +3.0 ps, shift SS +22.4 ps, FF +3.0 ps (R22: FF -2.5 ps); capture bus +69.5 ps at FF
    (an estimate, on the SRAM's typical-only view).
  - ``clk_dsp`` at SS: insertion 608.4 ps at ``u_part5`` against 600 (R22 608.8 ps); skew 498.9 ps,
    from ``u_clock.div2_q_reg`` (109.5 ps, clocked early by design) to 608.4 ps. The partitions alone
    run from 537.6 to 608.4 ps: their mean arrivals lie 548.4 ps (``u_part1``) to 598.7 ps
    (``u_part5``), 50 ps apart, each partition 20.5 ps wide inside. So the insertion miss comes from
    the columns standing 50 ps apart after routing; with all partitions at ``u_part1``'s arrival the
    latest flop would be about 558 ps.
  - ``clk_div2`` skew 94.8 ps (R22 130.6), met; insertion 570.3 ps, met.
  - ``pclk`` skew 199.4 ps (R22 383.7), from ``u_apb.shadow_q[117]_reg`` (458.2 ps) to the lockup latch
    ``lockup_7_45`` (657.7 ps), against 100.
  - In shift mode 1,024 scan inputs behind the ``pclk`` clock gates stay untimed, as before (OpenSTA
    passes no clock edge through a gate whose test enable is held at 1).

7 Not checked
=============

The exit latch figures at global route come from a script outside the flow. The ECO trials with the
routed or placement source for ``repair_design`` were made outside the flow, on the first session's
output, up to the repair only; their routes and timing after a route were not run.
