.. ============================================================================
.. r15_top_eco_slew.rst  Post-route slew repair on real misses only, top R25
.. ============================================================================

===============================================================================
R25 Post-route slew repair on the extraction's misses only, after R24
===============================================================================

R25 runs the top from its floorplan on commit b9b2ef6, in a build folder of its own, with the partition
of R24 (its final stage run again for the new per-corner timing reports: same database, netlist, DEF
and views). The route repair stage and the final stage ran at 15c87c4, after the ECO. This record holds
what was read up to the whole sign-off run.

1 Causes taken from R24
=======================

- Slew (8 misses at SS). On a routed database ``repair_design`` has no parasitics for the nets that it
  makes (EST-0027) and sizes their buffers for no wire. With the 20% slew margin, R24's second ECO
  session found 156 nets where the extraction had 5 misses, inserted 129 buffers, and took setup from
  -3.5 to -30.3 ps and the misses from 5 to 16 (CR-17).
- Clock slew (61.38 ps at TT on one pin). The tree builder had hung ``u_reset.dsp_released_reg`` and
  ``rd_data[255]_reg`` on the inner net ``clknet_2_0_0_clk_top``, beside six leaf buffers.
- The final stage's two-corner report read setup -35.7 ps at SS and hold -113.4 ps at FF, where
  sign-off, one corner at a time, read +22.7 and +3.6 ps.

2 Changes
=========

- ``flow/grt_top.tcl``, ``flow/eco_top.tcl``: the post-route ECO repairs slew with no margin
  (``eco_slew_margin_pct`` 0), so only the nets that the extraction finds over the limit.
- ``Makefile``: a sixth ECO session repeats the functional SS repair; a session with nothing missing
  writes the database unchanged.
- ``flow/clock_tree_top.tcl``: flops, latches and clock gates on a tree's inner nets move to the
  nearest leaf of that tree (2 sinks in R25).
- ``flow/final_timing.tcl`` (was ``final_shift.tcl``), ``flow/final.tcl``: the final stage's slack and
  clock figures come from one session per mode and corner.
- ``flow/route_repair_top.tcl``, ``Makefile`` (15c87c4, during the ECO): a stage after the ECO that
  reroutes the nets named in the last routed session's violation report (section 4).

3 Flow results
==============

From the flow's reports in R25's build folder:

- Placement: the same database as R24's, byte for byte (34,758 cells, 4,930.1 um2, setup +55.1 ps on
  estimates).
- Tree stage: the same clock plan as R24 (76 delay pads, partitions 450.4 to 476.0 ps with the view's
  insertion), 20 stray sinks and the 2 inner-net sinks moved. Setup -50.8 ps before repair and -10.8 ps
  after; FF hold before the hold session -197.3 ps on 140 endpoints.
- Global route: 0 overflow (17.05% of resources); 383 slew misses repaired with 732 buffers in 339 nets;
  setup +30.4 ps at SS on the scaled estimate (R24 +4.8 ps). Hold met after the sessions: func FF
  +5.9 ps, SS +8.2 ps; shift FF +6.0 ps, SS +21.2 ps.
- Detailed route (10 rounds): 18,348 violations after the first round, 1 after the last (R24: 4), a
  short between ``u_readout.east_chain[344]`` and ``u_sram6.rdata[25]`` on M4 at (388.2, 17.5) um.

4 ECO, route repair and final stage
===================================

Each session's summary, on the session's own corner, on the extraction before its repair and after its
route:

=======  ===========  =====  =======  =====  ==============  ============  ===========  ==========
Session  Mode/corner  Cells  Resized  Nets   Setup ps        Hold ps       Slew misses  Violations
=======  ===========  =====  =======  =====  ==============  ============  ===========  ==========
1        func FF      125    0        249    +139.1          -13.0/+1.7    30/30        222
2        func SS      8      2        23     -17.1/+16.2     +9.7          59/3         0
3        shift FF     132    0        262    +826.1          -5.4/+4.2     3/3          0
4        shift SS     0      0        0      +708.6          +21.8         3            not routed
5        func SS      1      0        2      +16.2           +9.7          3/0          0
6        func SS      0      0        0      +16.2           +9.7          0            not routed
hold     func FF      0      0        0      +139.1          +5.4          0            not routed
=======  ===========  =====  =======  =====  ==============  ============  ===========  ==========

The slew counts are pins over the limit at the session's corner with ``scan_en`` free; the repair
works on nets, and found 8 at SS in the second session (R24: 156 with the margin).

- Session 1 stopped in its route with DRT-1231 (``ref_words[910]_reg/SE`` without an access point). The
  script destroyed that net's wire and routed again, and the second attempt stood at 222 violations
  through nine rounds. The second session's route, a new run of the router, cleared them with its own
  (490 after its first round, 0 after its sixth).
- The second session repaired 8 slew nets with 8 buffers and 2 Vt swaps, and took setup from -17.1 to
  +16.2 ps (R24: -3.5 to -30.3 ps with 129 buffers). The fifth took the last 3 slew pins to 0 with one
  buffer. The ECO added 266 cells in all (R24 377).
- Route repair: the last routed session (5) left no violation, so the stage wrote the database
  unchanged. Tried outside the flow on the first session's output, it took 222 violations on 175 nets
  to 0 in ten rounds.
- Final stage: 39,259 cells, 5,440.8 um2 with taps; antenna, unrouted, slew, capacitance and fanout
  counts all 0. The per-corner reports read setup +16.2 ps at SS and hold +5.4 ps at FF in the
  functional mode, and +681.2 ps and +4.2 ps in shift, the ECO's own figures.

5 Sign-off
==========

A run of the electrical and clock checks alone (``--only electrical,clocks``, in a folder of its own)
came first, to settle the pending rows: electrical passed, and failed only on R24's row, which was
removed; the clock slew row was rewritten with R25's figure. The whole run (``signoff run
signoff/acq_top.toml -j 12 --record`` at b1e32e2) then gives ``SIGNOFF OPEN``, 28 checks passed, with
clocks open:

- Slack: setup +16.2 ps at SS (``u_sram7.u_ram/rd_out[25]`` to ``rd_data[25]_reg``; R24 +22.7 ps), hold
  +9.7 ps at SS, +5.4 ps at FF in the functional mode and +4.2 ps at FF in shift (R24 +3.6 ps).
- Electrical: passes, no slew or capacitance miss at SS, TT or FF (R24: 8 slew misses at SS).
- Clocks: port-register skew passes in every mode and corner; clock slew misses on 7 of 5,088 pins at
  TT, up to 124.64 ps against 60 (R24: 61.38 ps on one pin). Three are ``u_fine.u_mac.product[8][9]``
  to ``[8][11]``, 43 um east of their leaf buffer ``clkbuf_leaf_84_clk_div2`` (BUFx8, 13 loads over
  49 um); the others are ``u_fine.u_fetch.capture_word[0]`` and ``[15]`` and
  ``u_fine.u_mac.product[12][9]`` on ``clknet_leaf_29_clk_div2`` (38 to 41 um from its buffer) and
  ``u_fine.u_mac.product[10][12]`` on ``clknet_leaf_106_clk_div2`` (39.7 um). The tree stage moves a
  sink only beyond 40 um, and only to a leaf less than half as far, so none of them moved; the
  nearest other leaf lay 2.9 to 25.9 um away (CR-19). The inner-net sink of R24 passes.
- Routing (0 violations), DRC (258 rules), LVS, IR, equivalence, crossings, gate simulation, coverage,
  mutants and levels pass; power 243.8 mW.

6 Own checks
============

On the outputs of that run and of the partition's whole run at b9b2ef6 (``SIGNOFF PASS``, 26 checks,
on its GDS written again by the new final stage):

- ``make targets LEVEL=acq_top``: passes (utilization 49.72%, channels 3.186 um, keep-out clear, SLVT
  4.57%, hold-fix cells 3.750%).
- ``make scan-shift-top``: passes, 32 chains, 52,816 flops, 0 wrong.
- ``make ir-sum``: passes, VDD 1.439% (0.472% + 0.967%), VSS 1.079% (0.500% + 0.579%).
- ``make flat-timing`` (``build/flat/summary.txt``):

  - func SS setup -29.5 ps on 15 endpoints (TNS -264.9 ps; R24 -0.2 ps on one), every one from
    ``u_part5/cap_valid_reg`` to top registers (``coarse``, ``det_pos``, ``u_capture.coarse_base_q``,
    ``frozen``). Sign-off, on the partition's view, meets them. The view was written without the
    partition's wires (CR-10), so its clock-to-output comes early, and ``u_part5`` is the latest
    partition. Hold is met: func SS +9.7 ps, FF +3.0 ps, shift SS +21.8 ps, FF +3.0 ps; capture bus
    +69.0 ps at FF (an estimate).
  - ``clk_dsp`` at SS: insertion 619.9 ps at ``u_part5`` against 600; the partitions' mean arrivals
    556.4 to 610.2 ps; skew 530.5 ps from the early divider register (89.4 ps).
  - ``clk_div2`` skew 127.2 ps against 100, to the lockup latch ``lockup_31_133`` (597.8 ps).
  - ``pclk`` skew 109.4 ps against 100 (R24 98.1 ps), to the lockup latch ``lockup_7_45`` (650.6 ps).
  - In shift mode 1,024 scan inputs behind the ``pclk`` clock gates stay untimed, as before.

7 Found after the run
=====================

The partition's views had no wires. ``flow/abstract.tcl`` extracted the routed partition but never read
the SPEF back, so ``write_timing_model`` saw no parasitics on any net (32,932 drivers unannotated). On
R24's sign-off outputs at FF, the 20 worst hold paths from top registers into the partitions read 8 to
48 ps better on the view than in flat timing, and the clock path inside the partition 80 to 84 ps on
the view against 128 to 143 ps flat. A view written with the SPEF read back came within -6.8 to +8.5 ps
of flat on those paths. At SS its clock-tree insertion is 163.6 to 190.6 ps, against 121.7 to 133.6 ps
in the views that the top runs so far were built on. This explains CR-10 and the partition insertion
that the tree stage took about 50 ps short, and is the likely cause of the flat setup misses out of
``u_part5``; that last point was not run.

After this run the flow writes the views with the SPEF read back, and the tree stage's stray-sink
rule is tightened (CR-19). Both change inputs of every top stage, so the next top run starts from its
floorplan on new views; it has not been run.

8 Not checked
=============

- The route repair stage did no work in R25; its one trial was outside the flow.
- The sixth ECO session found nothing to repair, so its effect is untried.
- No figure here rests on corrected views; sign-off's partition timing in this run uses the views
  without wires.
