.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

=================================
Tuxford-ACQ integration notes
=================================

1 Block
=======

Tuxford-ACQ (``acq_top``) is a hard block in ASAP7 that finds the training symbol of each of the eight
subcarriers of one wavelength and reports its polarization mixing and fine timing. The chip carries two
instances, one per wavelength. They share only ``clk_dsp``, ``pclk`` and the supplies, and each has its own
sample streams, result port, APB select, resets and scan ports.

Each instance takes the eight subcarrier streams of its wavelength at the north edge, with ``rx<k>``
directly above partition ``k`` (``k`` = 0 at the west). The result port, ``res_phase``, ``clk_dsp``,
``rst_dsp_n`` and the scan ports are on the south edge, towards the equalizer controller, and the APB3
port with ``pclk`` and ``presetn`` is on the east edge beside the strip. ``clk_dsp`` lies about 3 um west
of the keep-out. Ports, registers and their behaviour are given in the interface specification, and the
floorplan in the design specification, section 6.

2 Hand-off views
================

The Makefile builds every view from a clean checkout. The views of each level are listed below.

==================  ==========================================================  ====================
View                Content and target                                          Corners and modes
==================  ==========================================================  ====================
GDS                 merged layout of the level with the kit's cells and, at     none
                    the top, the partition's GDS (``make final``)
Netlist             final Verilog netlist of the level (``make final``)         none
SPEF                extracted parasitics of the level, written by the final     read at every corner
                    stage
DEF                 placed and routed design of the level (``make final``)      none
SDC                 ``constraints/acq_part.*.sdc`` and                          func, shift
                    ``constraints/acq_top.*.sdc``, in ps
LEF                 abstract with pins and obstructions, for ``acq_part``       none
                    (``make views``) and ``acq_top`` (``make top-views``)
Liberty             timing model of ``acq_part`` (``make views``) and of        SS (0.63 V, 100 C),
                    ``acq_top`` (``make top-views``), each corner written in a  TT, FF
                    session of its own
==================  ==========================================================  ====================

The hold-fix cell area of each level, by class (domain crossings, macro pins, scan, other) and with both
modes counted, is reported by ``make targets`` and handed over with the views.

3 Clocks and resets
===================

The clock and reset pins are listed below. ``clk_div2`` is made inside the block and does not cross its
boundary.

=============  =====  ==========  =============================================================================
Pin            Edge   Frequency   Use at the boundary
=============  =====  ==========  =============================================================================
``clk_dsp``    south  1.0 GHz     West of the keep-out. The insertion is the figure measured on the routed top
``pclk``       east   at most     Asynchronous to ``clk_dsp``
                      100 MHz
``rst_dsp_n``  south  none        Active low, asynchronous at the pin, synchronized inside. Must stay low for
                                  at least two ``clk_dsp`` cycles. Takes effect within four ``clk_dsp`` edges,
                                  and the result port stops at the first ``clk_div2`` edge at or after the
                                  fourth (interface specification, section 3)
``presetn``    east   none        Active low, asynchronous at the pin, synchronized inside
``scan_mode``  south  none        Static. Low in functional operation, high for the whole scan test
=============  =====  ==========  =============================================================================

``clk_div2`` is gated from ``clk_dsp`` inside the block and is high for 500 ps of every 2 ns. The port
budgets are counted from the mean clock arrival at the block's registers. The chip's clock tree must
therefore align the registers that drive and receive the block's ports with that arrival. It is the
insertion measured on the routed top, given in the README's table of targets and results, and not the
specification's limit of 600 ps. Inside each partition the tree measures 221 to 240 ps at SS from
the partition pin (R5).

4 Placement, keep-out and power
===============================

The outline of one instance is 459.918 x 253.800 um. The block uses M1 to M7, so the chip routes across
it on M8 and above only.

A keep-out of 30 x 25 um sits at the middle of the south edge (x = 214.959 to 244.959 um, y = 0 to 25 um
in the block's coordinates) for the DSP's thermal diode and process monitor, placed where the DSP runs
hottest. The block has no cells and no M1 to M7 shapes inside it, and its power grid stops at its
edge. The chip places the diode and the monitor there and reaches them from the south edge or from above
M7.

The block's supply pins are its M7 straps, 0.544 um wide every 10.8 um over the whole core, and the chip
connects to them from M8. The specification's static IR-drop limit of 2% per rail applies inside the
block, from the M7 straps down (0.8% in a partition and 1.2% at the top, at SS with 6 mW per SRAM), so the
chip must deliver the nominal supply at the straps. The static drops of both levels are measured by the
sign-off runs and given, with their sum per rail (``make ir-sum``), in the README's table of targets and
results.

5 Result port
=============

The result port runs on ``clk_div2`` (2 ns). The block leaves the budgets below to the path outside it,
counted from the mean clock arrival at its registers (interface specification, section 9).

===================================  ==========  ======================================
Ports                                Clock       Budget outside the block
===================================  ==========  ======================================
``res_valid``, ``res_data[159:0]``   clk_div2    800 ps output delay
``res_ready``                        clk_div2    800 ps input delay
``res_phase``                        clk_dsp     800 ps output delay
===================================  ==========  ======================================

``res_phase`` is high in every ``clk_dsp`` cycle that starts with a rising edge of ``clk_div2``. A
receiver on ``clk_dsp`` that registers ``res_phase`` sees it high one cycle after a ``clk_div2`` edge, so
its next ``clk_dsp`` edge is the next ``clk_div2`` edge. The receiver samples ``res_valid`` and
``res_data`` and changes ``res_ready`` only at those edges, which gives every transfer the full 2 ns.
A release of ``rst_dsp_n`` can lengthen one ``clk_div2`` period to three ``clk_dsp`` cycles (interface
specification, section 3), so the receiver must follow ``res_phase`` in every cycle and never count cycles
from an earlier phase. The result format is in the interface specification, section 7.3.

6 Scan
======

Each instance has 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]`` at the south edge. Shift runs
at 100 MHz on ``clk_dsp`` with ``scan_mode`` and ``scan_en`` high. In that mode the divider is bypassed and
every flop, those of ``clk_div2`` and ``pclk`` included, is clocked from ``clk_dsp``, so ``pclk`` need not
run. Chain ``j`` passes through top flops of ``pclk``, ``clk_div2`` and ``clk_dsp`` in that order and then
through chain ``j`` mod 4 of partition ``j`` div 4, with a lockup latch at each of the four changes of clock
branch. Each chain holds 153 to 156 top flops and about 1,500 partition flops. The ASAP7 scan flop has only
an inverted output, so each chain inverts. Chain lengths and the polarity of each chain are taken from the
stitched netlist and are handed over with it. The constraints cover the functional mode and scan shift only.

7 Status
========

Both levels are built to GDS by make from a clean checkout, and every view of section 2 is written from
their final databases. Whether each level gives ``SIGNOFF PASS`` on the current layout, and every
measured figure (timing, insertion and skew, hold-fix shares, IR drop, utilization), are given in the
README's table of targets and results and in the run records under ``runs/``. A target that is missed
is listed there with its figure and cause.

The figures that do not depend on the layout run are listed below.

==========================  ============================================  ====================================
Item                        Figure                                        Source
==========================  ============================================  ====================================
Outline                     459.918 x 253.800 um                          top floorplan
Keep-out                    x = 214.959 to 244.959 um, y = 0 to 25 um     top floorplan
Supply pins                 M7, 0.544 um every 10.8 um                    top power grid
Layers                      M1 to M7                                      top floorplan
Detection latency limit     20 ``clk_dsp`` cycles, 13 to 17 derived       design specification, section 2.3
Fine search limit           1,099 ``clk_div2`` cycles                     interface specification, section 7.1
Throughput                  64 symbols per ``clk_dsp`` cycle, no stall    interface specification, section 4.1
==========================  ============================================  ====================================
