.. ============================================================================
.. r22_clean_rebuild.rst  R37 and R38: both levels from a clean checkout
.. ============================================================================

==============================================
R37 and R38: both levels from a clean checkout
==============================================

Clean builds of 777b391 on two other machines stopped in the top's clock-slew stage:

.. code-block:: text

   Error: clock_slew_top.tcl, 154 clock_slew: u_part4/clk_dsp of a block is at 50.12326664832756 ps,
     which this stage does not repair

R37 is a clean build of the same commit on this machine, in a new clone with an empty build folder,
with the Makefile's defaults (``THREADS`` 4, the detailed route and the ECO stages on 8):
``make LEVEL=acq_part THREADS=4 final views``, then ``make LEVEL=acq_top THREADS=4 clock-sinks``
(14:35 to 19:47). The clone was then brought to 00f48c7, whose clock-slew stage gives a partition's or
SRAM's clock pin over 50 ps a stronger driver, and ``make LEVEL=acq_top THREADS=4 final`` went on from
the clock-slew stage.

Partition
=========

The partition took 45 minutes. Its final stage reads 33,088 cells with taps, 56.61% utilization and
7.43% SLVT, as R34. ``signoff run signoff/acq_part.toml -j 4 --out build/signoff_part_r37`` at 777b391
(22 minutes):

.. code-block:: text

   PASS  record       16 of 16 items passed
   setup_slack_ns=0.023632 hold_slack_ns=0.00368 synth_cells=28034 cell_area_um2=5206.3
   SIGNOFF PASS acq_part: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels,
     goals, faults

The lock check was not applicable in the clone, which has no lock beside it; CI compares the lock.

Top, up to the clock-sink database
==================================

Every figure that R34's record gives for these stages came out the same:

.. code-block:: text

   synthesis                31,356 cells (31,340 without the 16 macros)
   global route, hold       SS setup -53.6 ps, TNS -94.6 ps, 2 violators; SS hold +23.1 ps;
     sessions               FF hold +6.0 ps; shift FF hold +5.7 ps, shift SS hold +23.1 ps
   global route clock       clk_dsp sinks 184.3 to 579.2 ps at SS
   detailed route           28 violations
   ECO sessions 1 to 6      kept, kept, kept, unchanged, kept, discarded; setup at SS after
                            session 2 -72.0 ps and after session 5 -45.9 ps; hold at FF +5.8 ps
                            (session 1) and +4.9 ps (session 3)
   clock-sink moves         lockup_6_46 to clknet_leaf_31_pclk_int_regs, pclk 487.1 to 605.1 ps,
                            1 routing violation

A timing session at TT outside make, on the extraction of that clock-sink database, reads the
clock-pin slew as R36's clock-slew stage did: the four exit latches of ``u_part4`` at 77.7 to 78.0 ps and
``u_reset.u_pclk_sync.sync_q[0]_reg`` at 70.6 ps over the target, then ``lockup_16_156`` at 44.5 ps. The
partitions' clock pins read 21.8 to 43.1 ps (``u_part4/clk_dsp`` 43.13 ps) and the SRAMs' 20.9 to
24.0 ps. So on this machine the clean build's clock-slew stage at 777b391 has nothing to stop on. What
made the other machines' builds read 50.12 ps is not known here: their settings and tool versions were
not available.

From the clock-slew stage on
============================

``make`` ran the clock-slew stage at 00f48c7 on that database (19:48 to 20:11). The result is R36's
first pass to the figure: two repeaters, no macro driver resized, and one route violation:

.. code-block:: text

   Before: 5104 clock pins, worst 78.0 ps at lockup_16_158/CLK, 5 over 50 ps, 5 over 60 ps
   After, on the extraction of the rerouted database: 5104 clock pins, worst 44.5 ps at
     lockup_16_156/CLK, 0 over 50 ps, 0 over 60 ps
   repeaters 2, drivers resized 0, nets rerouted 4, routing violations 1

The last FF hold session found nothing to repair (hold +0.9 ps at FF). The slew stage split its three
nets, as in R36 (setup at SS -45.9 ps before, +13.3 ps after). The route repair closed the one
violation, and the final stage (22:26) reads R36's figures: 38,254 cells, 4.85% SLVT, setup +13.3 ps at
SS and hold +0.9 ps at FF in both modes, and no antenna, slew, capacitance or fanout violation. Its
layout picture is the committed one byte for byte.

``signoff run signoff/acq_top.toml -j 8 --out build/signoff_top_r37`` in the clone at 30fd024 (whose
flow files are those of 00f48c7), 46 minutes:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   setup_slack_ns=0.013268 hold_slack_ns=0.000867 synth_cells=31340 cell_area_um2=5216.2
     wire_length_um=5.6145e+05 power_mw=243.73 timed_endpoints=34170
   SIGNOFF PASS acq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The own checks on R37 give R36's figures: ``make targets LEVEL=acq_top`` passes (49.42%, 3.186 um,
keep-out empty, 4.85% SLVT, hold-fix cells 2.556%); ``checks/ir_sum.py`` on the two sign-off reports
passes (1.622% VDD, 1.359% VSS); ``make flat-timing`` on the two sign-off runs meets setup (+13.3 ps
at SS), hold (+11.7 ps at SS, +0.9 ps at FF, both modes), the capture bus (+24.5 ps at FF) and the
``scan_en`` window (158.7 to 1,527.4 ps), and misses the four clock-tree figures of the pending row
``clock_tree_levels`` as R36 does (``clk_dsp`` skew 423.0 ps and insertion 614.2 ps, ``clk_div2``
skew 115.1 ps, ``pclk`` skew 118.2 ps); ``make scan-shift-top`` passes (32 chains, 52,952 flops, 0
wrong). ``make four-state`` and ``make top-views`` were not run on R37.

The stage's branch for a macro clock pin has no pin to act on in this database, so it has not run in
the flow. To exercise it, a copy of the stage with its target set to 40 ps, outside make and not
committed, was run on the same clock-sink database (6 threads, its own build folder):

.. code-block:: text

   Before: 5104 clock pins, worst 78.0 ps at lockup_16_158/CLK, 8 over 40 ps, 5 over 60 ps
   u_part3/clk_dsp: 42.7 ps; driver clk_part3_buffer from BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L,
     39.9 ps on the extracted wire
   u_part4/clk_dsp: 43.1 ps; driver clk_part4_buffer from BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L,
     39.4 ps on the extracted wire
   After: 5104 clock pins, worst 45.3 ps at lockup_21_158/CLK, 2 over 40 ps, 0 over 60 ps
   u_part3/clk_dsp now 39.9 ps, u_part4/clk_dsp now 39.8 ps
   repeaters 3, drivers resized 2, nets rerouted 10, routing violations 1
   still over the target: lockup_21_158/CLK 45.3 ps, lockup_19_157/CLK 41.0 ps

Both drivers were swapped in place, legalized and rerouted, and the routed figures came within 0.4 ps
of the estimates. The two pins still over that trial's target were listed, not repaired: they lie on
the ``clk_entry`` leaf, whose third repeater in the trial left them further from their driver.

R38: the trial carried to sign-off
==================================

R38 carries that trial's database through the rest of the flow as committed, to see the top sign off
with two partitions' clock drivers swapped. A new clone at fc78308 (flow files as at 00f48c7) took a copy
of R37's build folder, with the trial's clock-slew database in place of R37's; ``make LEVEL=acq_top
THREADS=4 final`` then ran from the last FF hold session on, since the clock-slew stage's own inputs
were unchanged. R38 is a trial: its clock-slew stage ran outside make at a target that is not the
flow's.

.. code-block:: text

   last FF hold session   nothing misses at FF (hold +0.8 ps), database unchanged
   slew stage             3 nets split; setup at SS -45.2 ps before, +12.0 ps after; 1 route violation
   route repair           1 violation closed, 0 left
   final                  38,255 cells, 4.85% SLVT; setup +12.0 ps at SS, hold +0.8 ps at FF,
                          both modes

``signoff run signoff/acq_top.toml -j 10 --out build/signoff_top_t40`` failed two checks: ``levels``
(no run of the partition's own had judged its GDS in that folder) and ``record`` on ``power_mw``
(80.148 against 243.73: without that run, the partitions' power was not counted). The build folder
held no partition sign-off run, since the clone took only the two levels' layout folders. With R37's
partition sign-off run copied in, ``signoff run signoff/acq_top.toml -j 12 --out
build/signoff_top_t40b`` (31 minutes):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   setup_slack_ns=0.012023 hold_slack_ns=0.00084 cell_area_um2=5216.7 power_mw=243.75
   clock_slew_ps=45.19 port_skew_ns=0.3357 (R37: 44.494 and 0.3358)
   SIGNOFF PASS acq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

So a top whose ``u_part3`` and ``u_part4`` clock drivers the stage has swapped for stronger sizes signs
off, with setup 1.2 ps and hold 0.03 ps below R37's. That was judged at a 40 ps target on this
machine's database; the builds that read 50.12 ps were not available, so their route through the
branch has not been run.
