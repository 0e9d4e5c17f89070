.. ============================================================================
.. r03_top_placement.rst  Placement of the top level
.. ============================================================================

=======================
R6 Top level placement
=======================

1 Run
=====

The top was placed on the partition's views written from its placed database (record R3), with the
SRAMs, partitions and keep-out fixed by ``flow/floorplan_top.tcl``. After global placement the 32 chains
were stitched with 128 lockup latches.

=================  =========  ===================================================
Item               Value      Note
=================  =========  ===================================================
Cells              34,352     own logic, taps, port buffers and lockup latches
Cell area          4,925 um2  without taps
Utilization        51.52%     the plan's definition, target 52%
clk_dsp WNS        +62.5 ps   ``res_phase_reg`` to the ``res_phase`` port
clk_div2 WNS       +203.6 ps  ``u_capture.rx_tap_q[2]_reg`` to ``res_data[153]_reg``
pclk WNS           +4,541 ps  ``u_apb.pready_q_reg`` to ``apb_pready``
Bounded crossings  +15.3 ps   ``set_max_delay`` paths into the enable synchronizer
=================  =========  ===================================================

The floorplan check (``checks/floorplan_check.tcl`` and ``checks/floorplan_check_top.tcl``) passes on this
database: channels of 3.186 um, no cell or supply shape in the keep-out, SRAM orientation and pin sides,
the 16 macros, routing layers up to M7, supply pins on M7, and 32 chains that cover the 4,960 top flops.

2 Routability-driven placement
==============================

The first attempt used the partition's settings, with routability-driven global placement. It diverged
(GPL-0305 after 21 routability rounds, with about 30% of the tiles over capacity). The read data of each
SRAM leaves on the side that faces away from the central read mux, so the 256-bit buses cross the SRAMs
on M6, and the placer inflated the logic columns without relief. The top is now placed for timing alone,
and a global route of that placement had not converged after 30 minutes when it was stopped. Routing the
top is open. The SRAM read buses and the pin sides are the first thing to revisit.

3 Not checked
=============

Clocks are ideal (no tree at the top yet), hold was not timed, the shift mode was only read for
constraint errors, and the partition views come from a placed partition, not a routed one.
