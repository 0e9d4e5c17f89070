.. ============================================================================
.. r20_relayout_after_mends.rst  R30 to R33, both levels after the RTL mends
.. ============================================================================

========================================================
R30 and R31: both levels laid out after the RTL mends
========================================================

Cause
=====

Four defects of the frozen RTL (design review, section 4, AF-1 to AF-4) were mended in
``acq_part_metric``, ``acq_part_plateau``, ``acq_capture`` and ``acq_reset`` (e58b013, 6b0f942), and the
top's shift constraints now time ``scan_en`` (e99d3b7, AF-5). Every stage of both levels depends on them,
so both were laid out again from an empty build folder in a clean clone of the repository, outside the
working checkout. The partition is R30 and the top is R31.

R30, the partition
==================

The partition ran ``make LEVEL=acq_part THREADS=4 final views`` at 6b0f942. A top make started with
``THREADS=8`` then rebuilt the partition's first stages through its sub-make, since the thread count is
part of every stamp. It was stopped in the global route, and the partition was run again at 4 threads
from synthesis. That global route database differed from the first one, so the detailed route and the
later stages ran again; the final figures are the same as those of the first pass. The partition's
stage scripts do not change between 6b0f942 and 74437a6, at which its sign-off ran in the clone with the
benches of b44845a.

.. code-block:: text

   SIGNOFF PASS acq_part: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels,
   goals, faults
   setup/func/SS   0.01998 ns (at least 0), u_products.sym_r[0][1]_reg/QN to part_r[44]_reg/D
   hold/func/SS    0.022958 ns (at least 0), cfg_thresh[6] to thresh[6]_reg/D
   drop/VDD        0.51587 % (at most 0.8)
   drop/VSS        0.58683 % (at most 0.8)
   lines           99.115 % (at least 90), 224 of 226 covered; not rtl/acq_part_plateau.sv:72, :73
   all             100 % (at least 85), 30 of 30 caught

The comparison with the last partition signed off on the RTL before the mends is listed below.

=================================  ========================  ========================
Figure                             R28 (68918bf)             R30 (6b0f942)
=================================  ========================  ========================
Synthesized cells                  27,566                    28,076
Placed cells with taps             32,659                    33,141
Utilization                        56.2%                     56.72%
SLVT share                         7.7%                      7.57%
Setup at SS (sign-off)             +14.1 ps                  +19.98 ps
Hold at FF (sign-off)              +3.0 ps                   +4.0 ps
Static drop VDD / VSS              0.47% / 0.50%             0.516% / 0.587%
Hold-fix share (``make targets``)  0.35%                     0.376%
=================================  ========================  ========================

The lock check was not applicable in that run, since the clone had no locked limits beside it. A second
whole run at 188506d, with the benches of 50b5ba2 (the directed plateau tests) and the locked limits
beside the clone, gives the same verdict and figures with the lock check passing, and wrote
``runs/signoff.csv``. ``make targets
LEVEL=acq_part`` passes in the clone (utilization 56.72%, SLVT 7.57%, hold-fix 0.376%). ``make scan-shift`` passes on R30's netlist (4 chains, 5,999 flops, 0 wrong). The partition's
two uncovered lines are the saturation of a run after a bridged gap at 32 positions, which no bench run
reaches.

R31 and R32, the top
====================

R31 ran ``make LEVEL=acq_top THREADS=4 final`` in the same clone from its floorplan at 74437a6, on R30's
views. Its placement stage built the ``scan_en`` net as a chain of about 184 BUFx16f along its Steiner
tree, 24 to 28 deep to the outer partitions, whose pins then saw ``scan_en`` about 1.6 to 1.7 ns after
the port at SS on estimated wires. With the 1 ns allowed at the pin, that misses the partitions' 2 ns
window. Its global route had no overflow, and after the global route's hold sessions it read:

.. code-block:: text

   5_1_grt_hold_ss_func_slack.txt     ss  setup  -26.0 ps  TNS -47.0 ps  2 violators
   5_1_grt_hold_ff_func_slack.txt     ff  hold    +5.6 ps
   5_1_grt_shift_hold_ff (repaired)   ff  hold    +5.1 ps
   5_1_grt_shift_hold_ss (repaired)   ss  hold    +9.3 ps

The setup misses are on the long nets from the north ports to the capture strip (``rx7_valid`` to
``u_capture.rx_tap_q[7]_reg``, -21.0 ps), the class that the ECO and slew stages repair. The shift
sessions now time the ``scan_en`` paths and the reference registers behind the clock gates, and their
hold repair met FF hold there.

R31 was stopped in its detailed route when the ``scan_en`` tree of 188506d (``flow/scan_enable_top.tcl``)
changed the placement stage. On replays of R31's placement stage outside make, the tree puts every
partition pin 342 to 369 ps after the port at SS, against 1,594 to 1,688 ps with the chain, with the
worst SE-pin hold at FF +210.7 ps on ideal clocks. R32 runs the top from its placement at 188506d.

R32 reached its detailed route with no global-route overflow. After the global route's hold sessions
it read:

.. code-block:: text

   5_1_grt_hold_ss_func_slack.txt     ss  setup  -75.4 ps  1 violator (rx7_valid to u_capture.rx_tap_q[7]_reg)
   5_1_grt_hold_ff_func_slack.txt     ff  hold    -3.5 ps  1 violator (u_fine.u_fetch.current_word[225]_reg)
   5_1_grt_shift_hold_ff (repaired)   ff  hold    +2.2 ps
   5_1_grt_shift_hold_ss (repaired)   ss  hold   +22.5 ps

The setup miss is the long net from ``rx7_valid`` at the north edge of ``u_part7`` to its tap register,
which the placer put under column 3 of the capture strip; it is the class that the ECO's setup repair
and the slew stage took on in R27. The ECO sessions after the detailed route repair both misses, and
the last FF hold stage repeats the hold repair.

R32's detailed route (``5_2_route.odb``) ended with 0 violations after about 1 h 50 min on 8 threads.
Its ECO stage kept its first session (func, FF: 89 hold buffers, FF hold -7.8 ps to +5.9 ps, FF setup
+157.4 ps, 0 routing violations) and was in its second session (func, SS) when
the machine that ran it was replaced. Its build folder lay outside the checkout and is lost; the
figures above were read from its logs before that. Nothing of R32 after the ECO's first session exists.

The ECO sessions of R32 read the SPEF that each writes of its own routed database, and OpenSTA reads a
SPEF node ``name:N`` whose ``name`` is also an instance as a pin of that instance and drops it
(warning STA-1652, more than 1,000 in the first session). The ``scan_en`` tree of
``flow/scan_enable_top.tcl`` names each buffer and its output net alike (202 nets:
``scan_en_group_*``, ``scan_en_column_*``, ``scan_en_trunk_*``, ``scan_en_partition_*``), so those
sessions timed these nets with part of their parasitics missing. The slew stage renames every net
that shares an instance's name (suffix ``_net``, b97fa9d) before the final extraction; on R32's routed
database, outside make, the SPEF read back gave 1,001 STA-1652 warnings without the rename and none with
it. Sign-off and the final extraction read the renamed nets. The ECO sessions before the slew stage
still time the ``scan_en`` nets with partial parasitics, which is listed as a weakness;
``flow/scan_enable_top.tcl`` is unchanged, since the placement is built from it.

R33, both levels from a clean clone of b97fa9d
==============================================

R32's build folder was lost with its machine, so R33 ran both levels again in a clean clone of b97fa9d
with an empty build folder: ``make LEVEL=acq_part THREADS=4 final views`` beside the top's synthesis,
then ``make LEVEL=acq_top THREADS=4 final``. b97fa9d changes only the slew stage since 188506d.

The partition took 46 minutes to its views. Its whole sign-off run gives the figures of R30 to the last
digit, and its record check passes against ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS acq_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults
   figures: synth_cells=28076 cell_area_um2=5217.1 wire_length_um=1.4812e+05 power_mw=20.513
   setup_slack_ns=0.01998 hold_slack_ns=0.003995 timed_endpoints=30533

``make targets LEVEL=acq_part`` passes (utilization 56.72%, SLVT 7.57%, hold-fix 0.376%) and ``make
scan-shift`` passes (4 chains, 5,999 flops, 0 wrong).

The top repeated R32 through its detailed route: the global route's hold sessions read the same
figures (SS setup -75.4 ps, FF hold -3.5 ps, shift FF hold +2.2 ps, shift SS hold +22.5 ps), and the
detailed route ended with 0 violations in 1 h 39 min on 8 threads. The ECO sessions and the stages
after them read:

.. code-block:: text

   session                      before repair                    after
   5_3_eco_1_func_ff            FF hold -7.8 ps, 2 violators     +5.9 ps (89 hold buffers)
   5_3_eco_2_func_ss            SS setup +15.0 ps, hold +9.7 ps  3 buffers in 9 nets
   5_3_eco_3_shift_ff           FF hold -10.7 ps, 52 violators   +2.6 ps (52 hold buffers)
   5_3_eco_4_shift_ss           SS hold +22.2 ps                 nothing misses, unchanged
   5_3_eco_5_func_ss            SS setup +15.0 ps                nothing misses, unchanged
   5_3_eco_6_func_ss            SS setup +15.0 ps                nothing misses, unchanged
   5_4_eco_hold_ff              FF hold +6.0 ps                  nothing misses, unchanged

The 52 shift hold misses at FF were the ``scan_en`` paths from the port to the top's own scan flops
(``u_apb.count_q[*]_reg`` at -10.7 ps), which the shift constraints time since e99d3b7.

The third session's incremental route left 15 violations (shorts and spacing on M2 in the band under
the SRAMs, and one short of ``scan_en_root`` to VSS on M4), and the sessions after it found nothing to
repair and did not route, so the route repair stage did work for the first time: it rerouted the 17
nets that the report names. Its first pass over the die took 20 minutes and left 50 violations, its
second pass 1, and the guide-tile pass after it 0. The slew stage renamed the 202 ``scan_en`` nets
that share their buffer's name, read no STA-1652 warning in its extraction, found no pin over the slew
limit and wrote the database unchanged (SS setup +15.0 ps, hold +9.7 ps).

The top's whole sign-off run (``signoff run signoff/acq_top.toml -j 8 --record``, 76 minutes beside
``make scan-shift-top``) gives:

.. code-block:: text

   SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=31340 cell_area_um2=5385 wire_length_um=5.665e+05 power_mw=244.28
   setup_slack_ns=0.015025 hold_slack_ns=0.006007 timed_endpoints=34170

``make ir-sum`` passes (VDD 1.629%, VSS 1.337%, limit 2%), ``make scan-shift-top`` passes (32 chains,
52,952 flops, 0 wrong) and ``make top-views`` writes the top's LEF and its three Liberty views.

The final stage's own timing (SS setup +15.0 ps, FF hold +6.0 ps in both modes) agrees with sign-off:

.. code-block:: text

   signoff timing    func  SS setup +15.0 ps  hold +9.7 ps    shift  SS setup +680.4 ps  hold +22.3 ps
                     func  TT setup +91.5 ps  hold +10.6 ps   shift  TT setup +748.1 ps  hold +12.1 ps
                     func  FF setup +116.9 ps hold +6.0 ps    shift  FF setup +789.0 ps  hold +6.0 ps
   make targets      utilization 49.88%, channels 3.186 um, keep-out empty, SLVT 4.74%,
                     hold-fix 5.403% (scan 3.520%, domain crossings 1.466%, other 0.412%)
   make flat-timing  func SS setup +15.0 ps, hold +9.7 ps; func FF hold +4.0 ps; shift SS hold +22.3 ps,
                     shift FF hold +4.0 ps; capture bus hold +24.1 ps at FF;
                     scan_en at the partitions' pins 190.7 ps (FF, u_part2) to 1,577.3 ps (SS, u_part4),
                     window 0 to 2,000 ps;
                     misses: clk_dsp insertion 673.5 ps at lockup_30_157 (600), skew clk_dsp 526.8 ps,
                     clk_div2 147.6 ps, pclk 162.0 ps (100 each)
   make four-state   acq_part 800 checks, acq_top 1,844 checks, none unknown

The flat hold at FF is 2 ps under the top's own sign-off figure (its paths were not compared). The clock-tree misses are of the size that R27 and R28 read on the tree of the same
scripts (653.6 ps, 511.8, 118.4 and 159.7 ps) and stay on the pending list.
