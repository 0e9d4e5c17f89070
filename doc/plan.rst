.. ============================================================================
.. plan.rst  Design specification, floorplan and clocking
.. ============================================================================

=================================
Tuxford-ACQ design specification
=================================

1 Design
========

Tuxford-ACQ is the training-sequence acquisition correlator of a subsea coherent transponder DSP. It finds
the training symbol in each of the eight digital subcarriers of one wavelength and measures its
polarization mixing and fine timing. The chip carries two instances, one per wavelength. The process is
ASAP7 (the installed flow's asap7 platform, SRAM macro ``fakeram7_64x256``) and ``clk_dsp`` runs at
1.0 GHz.

The design is eight copies of one hardened partition, ``acq_part``, in a row along the north, and a top
level, ``acq_top``, whose strip along the south holds the eight capture SRAMs, the shared fine correlator,
the clock divider and the APB3 register file. Each partition takes the 256-bit sample stream of one
subcarrier at its own north edge, detects the coarse position of the training symbol and streams its
samples south on the capture bus. The top writes each stream into its SRAM, freezes the SRAM on a
detection, searches the frozen windows one at a time and delivers each result on the result port and in
the APB result registers. As placed, the design holds about 217,000 cells and eight SRAM macros.

What is seen at the ports and registers is stated in the interface specification. This document states
how it is built.

The names below are fixed, because the locked limits and the scripts find objects by them.

==================  ========================================================================================
Item                Names
==================  ========================================================================================
Levels              ``acq_part`` (instances ``u_part0`` to ``u_part7``, west to east, written out), ``acq_top``
Partition units     ``acq_part_input``, ``acq_part_delay``, ``acq_part_products``, ``acq_part_msum``,
                    ``acq_part_metric``, ``acq_part_plateau``, ``acq_part_stream``
Top units           ``acq_clock``, ``acq_reset``, ``acq_capture``, ``acq_readout``, ``acq_fine``, ``acq_sched``,
                    ``acq_result``, ``acq_apb``
Wrappers            ``acq_sram`` (instances ``u_sram0`` to ``u_sram7``), ``acq_clk_gate``, ``acq_clk_mux``,
                    ``acq_sync``
Clocks              ``clk_dsp`` (port), ``clk_div2`` (generated, at the output of the divider bypass mux),
                    ``pclk`` (port)
Modes               ``func``, ``shift``
Resets              ``rst_dsp_n``, ``presetn`` (top ports), ``rst_n`` (partition port)
Parameter           ``METRIC_POS`` = 2, set in the partition's RTL and never overridden by the top
==================  ========================================================================================

2 Partition
===========

2.1 Units and pipeline
----------------------

Every partition unit runs on ``clk_dsp``. ``M`` = ``METRIC_POS`` = 2 metric positions are evaluated per
cycle, so positions are spaced by ``S`` = 8/``M`` = 4 symbols, which is the coarse resolution. The units and
their pipeline depths are listed below.

======================  =====================================================================  ======
Unit                    Function                                                               Cycles
======================  =====================================================================  ======
``acq_part_input``      rx port registers, truncation of each I and Q to bits [7:4]            1
``acq_part_delay``      32-symbol delay of the truncated samples (4 words of 128 bits)         0
``acq_part_products``   conj(t(n))·t(n+32) and abs(t(n+32))² per symbol, summed over X and Y,  2
                        then lane sums over the first 4 and the first 8 symbols of the word
``acq_part_msum``       moving sums ``P`` and ``R`` over 32 symbols at ``M`` positions, each   1
                        the last total plus the new lane sum less the lane sum 4 words back
``acq_part_metric``     256·abs(P)² against ``cfg_thresh``·R², pipelined multipliers            4
``acq_part_plateau``    run tracking, run limit, centre, ``det_valid`` and ``det_pos``         2
``acq_part_stream``     sample delay to the capture-bus port registers                         12
======================  =====================================================================  ======

The detection path (input to plateau) is 10 cycles deep and the sample path is ``D_s`` = 12 cycles. The
metric, run, centre and detection rules are those of the interface specification, sections 4.2 to 4.4.

2.2 Word widths
---------------

A truncated value lies between -8 and 7. One term of conj(a)·b then has a real part between -112 and 128
and an imaginary part within ±120, and abs(b)² is at most 128. ``P`` and ``R`` each sum 64 terms (32
symbols of two polarizations). The widths that follow are listed below.

======================================  =======================  =====================
Quantity                                Range                    Width
======================================  =======================  =====================
Lane sum of up to 8 symbols, real       -1,792 to 2,048          13 bits signed
Lane sum, imaginary                     -1,920 to 1,920          12 bits signed
Lane sum, R                             0 to 2,048               12 bits unsigned
Re P                                    -7,168 to 8,192          15 bits signed
Im P                                    -7,680 to 7,680          14 bits signed
R                                       0 to 8,192               14 bits unsigned
abs(P)² = Re² + Im²                     0 to 126,091,264         27 bits unsigned
256·abs(P)²                             below 2^35               35 bits unsigned
cfg_thresh·R²                           0 to 255·2^26            34 bits unsigned
======================================  =======================  =====================

Re P and R reach 8,192 only when every truncated value is -8, which is one above the range of 14 bits
signed and 13 bits unsigned, so each carries one more bit. Im P stays within ±7,680 and fits in 14 bits
signed. abs(P)² is at most 8,192² + 7,680², which is below 2^27, so it needs 27 bits. The comparison is
made on the sign of the 37-bit difference of the two sides.

2.3 Detection latency
---------------------

The capture bus has no register at the top (section 3.2). The detection word leaves the partition ``D_s``
= 12 cycles after it entered, and the window is frozen from the next cycle. With ``f`` the first symbol of
the ``rx<k>`` word that holds the last training symbol and ``W`` the first symbol of the detection word,
the latency of a continuous stream is

.. code-block:: text

   latency = 12 + (W - f)/8 + 1   clk_dsp cycles

``W`` is the first word start with ``W`` - ``c`` >= 63 (interface specification, section 4.3), so ``W`` -
``c`` is 63 to 70 when the detection is decided in time. The decision needs the symbol ``L`` + ``S`` + 63,
with ``L`` the last position of the run. For a clean header at thresholds of 64 and above the run spans at
most 16 symbols on each side of ``c``, so that symbol is ``c`` + 83 at the latest. It enters 1 or 2 cycles
after the word ``W``, and the 10-cycle detection path then meets ``W`` at the port registers exactly, with
no cycle to spare. A decision that misses ``W`` rides a later word, which adds 8 to ``det_pos`` and one
cycle to the latency. The cases are listed below, against the specification's limit of 20 cycles.

==========================================================  ===============  ========
Case                                                        (W - f)/8        Latency
==========================================================  ===============  ========
Clean header, threshold 64 or more, ``c`` within one        0 or 1           13 or 14
symbol of the header start
Coarse centre 2 to 8 symbols after the header start         up to 2          15
Any threshold, run of up to 16 positions (decision up to    up to 4          17
two words late)
==========================================================  ===============  ========

A gap in ``rx<k>_valid`` after the header adds its cycles to the latency, because positions count valid
symbols only. The first version of this plan counted a separate top register on the capture bus and came to
16 cycles. This implementation has no such register.

3 Top level
===========

3.1 Units
---------

Every SRAM, clock gate, clock mux and synchronizer of the top is instantiated through its wrapper
(``acq_sram``, ``acq_clk_gate`` with an ICG cell, ``acq_clk_mux``, ``acq_sync``). The top units are
listed below.

================  ==========  ========================================================================
Unit              Clock       Function
================  ==========  ========================================================================
``acq_clock``     clk_dsp     divide-by-2 register, bypass mux (``clk_div2`` root), pclk test mux,
                              ``res_phase`` register
``acq_reset``     all         one reset synchronizer per domain, reset distribution registers
``acq_capture``   clk_dsp     per subcarrier: write pointer, freeze, count of 64 words, COARSE count
``acq_readout``   clk_dsp     read address, one 4:1 read mux on each side of the keep-out, one 256-bit
                              read register
``acq_fine``      clk_div2    fine correlator
``acq_sched``     clk_div2    round-robin choice of the next frozen window
``acq_result``    clk_div2    result port, held result and its handshake to ``pclk``
``acq_apb``       pclk        APB3 slave, register file, result landing and ``RES0`` shadow
================  ==========  ========================================================================

3.2 Capture
-----------

``cap_data`` runs from the partition's port registers straight to the ``wd_in`` pins of SRAM ``k``, and
``cap_valid`` and ``det_valid`` decide the write enable and the freeze in the same cycle (interface
specification, section 6.1). SRAM ``k`` and the capture control of subcarrier ``k`` are clocked from column
driver ``k`` (section 5). The capture bus thus has one hold-critical segment of 2,048 bits, and its repair
is placed inside the partitions (section 8).

A window is read only while it is frozen, and a capture write always takes precedence at the SRAM's
single port. A release while a read is under way comes only with an abandoned search (interface
specification, section 7.4) or with ``rst_dsp_n``, so the read that it overrides is never used.
``acq_capture`` also counts the valid ``rx<k>`` symbols after the detection word, including the words still
inside the partition, to form COARSE (interface specification, section 7.3).

3.3 Fine correlator
-------------------

The search of the interface specification, section 7.1, takes one position per ``clk_div2`` cycle. Per
cycle the received X and Y symbols (8-bit I and Q) meet the X and Y reference symbols. The four real
products of each of the four pairs serve both ``H`` and ``G``, so 16 real 8 x 8 multipliers are used.

The 16 real products are summed separately over the 64 positions of an offset. One product of 8-bit
operands lies between -16,256 and 16,384, so a sum of 64 reaches 2^20 and is held in 22 bits signed. At
the end of each offset the entries of ``H`` and ``G`` are formed from these sums by one addition or
subtraction. A real part of r·conj(a) then lies between -32,512·64 and 32,768·64 = 2^21, and an imaginary
part within ±32,640·64, so the entries are formed in 23 bits signed before the shift and the saturation to
16 bits. An offset's energy, the sum of 16 squares of 16-bit values, is at most 2^34 and is kept in 35
bits.

The cycle budget of one search is listed below.

==============================================================  ==============
Item                                                            clk_div2 cycles
==============================================================  ==============
16 offsets x 64 positions                                       1,024
SRAM reads of the first words, pipeline fill, result forming    75 at most
Total, against the specification's limit (under 1,100)          1,099 at most
==============================================================  ==============

An offset's 64 symbols span at most 9 words, so re-reading them per offset without overlap would add 144
cycles and give 1,168. The correlator therefore holds the current and the next word and fetches the first
word of the next offset during the last positions of the current one. One word serves 8 positions, so the
read path has 8 ``clk_div2`` cycles per word and the 144 reads of a search hide behind the position cycles.

3.4 Scheduling, results and configuration
-----------------------------------------

``acq_sched`` starts the searches in the round-robin order of the interface specification, section 6.2.
``acq_result`` offers each result on the result port and passes it to ``pclk`` by a four-phase request and
acknowledge handshake on a held result register that has no reset. ``acq_apb`` lands it in ``RES0`` to
``RES4`` and keeps the ``RES0`` read shadow (interface specification, section 8.3).

The thresholds and ``SC_EN`` are copied into ``clk_dsp`` registers while the synchronized enable is low
and drive the partitions' ``cfg_`` ports from there. The fine correlator reads the reference registers
directly, only while ``BUSY`` is high, and the write rule of the interface specification, section 8.1,
keeps them constant over that time. The testbench asserts that no reference bit changes while the
correlator's copy of the enable is high, which is the proof that this crossing is static.

4 Resets
========

Every flop has a synchronous reset, because the ASAP7 scan flops have no asynchronous one. ``acq_reset``
holds one two-stage ``acq_sync`` per domain and the registers that distribute each reset, including
``rst_n`` to every partition. The divider is never held in reset, so ``clk_div2`` runs while its domain is
in reset, and every clock gate is open during reset. The reference registers and the held result have no
reset. The outcome of each reset alone is given in the interface specification, section 3.

5 Clocking
==========

``clk_dsp`` enters at the south edge, west of the keep-out. The root buffer drives a trunk north around the
keep-out to the centre of the strip's north side. From there an H-tree of equal delay reaches eight column
drivers, one under each partition. Column driver ``k`` drives partition ``k``'s ``clk_dsp`` pin, the clock
pin of SRAM ``k`` and the capture control of subcarrier ``k``. A separate branch from the centre drives the
other top ``clk_dsp`` flops, balanced to the arrival at the partition flops.

The divider register is clocked from an early point of the tree, so that the ``clk_div2`` leaves arrive
within 20 ps before the read register's ``clk_dsp`` arrival and never after it. The read register then
launches into ``clk_div2`` flops whose clock is no later than its own. The paths back from ``clk_div2`` to
``clk_dsp`` (read requests) see a capture clock up to 20 ps late, and their few hold buffers are counted as
domain crossings. In ``shift`` the bypass mux gives the
``clk_div2`` flops ``clk_dsp`` directly and the test mux gives the ``pclk`` flops ``clk_dsp``.

The insertion budget at SS is listed below.

=======================================================  =========  ==========
Segment                                                  clk_dsp    clk_div2
=======================================================  =========  ==========
Pin to the centre of the H-tree                          120 ps     120 ps
H-tree to column driver                                  150 ps     none
Divider register and bypass mux                          none       80 ps
Partition pin to flop, top branch or clk_div2 tree       250 ps     320 ps
Total                                                    520 ps     520 ps
Specification's limit                                    600 ps     720 ps
Margin                                                   80 ps      200 ps
=======================================================  =========  ==========

The skew target is 100 ps within each domain across all partitions. It includes the deliberate offset of
the SRAM clocks (section 8).

The constraints are one SDC per level and mode, in ps. They hold the uncertainties of the requirements,
5% early and late derates on cells and nets, and 10% on the SRAM, whose Liberty is typical only. Port
budgets are taken from the mean clock arrival at the port registers. ``pclk`` is asynchronous to both core
clocks, and every crossing to or from it is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, never by clock groups. ``clk_dsp`` and ``clk_div2`` are timed both ways with no
exception.

6 Floorplan
===========

6.1 Sizes
---------

The first floorplan is sized from an average cell area of 0.16 um². Every figure in this section is a
first figure and will be replaced from the first synthesis by the same derivations. Utilization is
measured by the project's own script. In the partition it is the standard-cell area (taps included, fill
and decap excluded) over the core. At the top it is the top's standard cells plus the SRAMs over the core
less the partition outlines and the keep-out.

The partition holds 25,000 cells × 0.16 um² = 4,000 um² after scan, tree and repair, plus about 50 um² of
taps. At the specification's 58% that needs a core of 4,050 / 0.58 = 6,983 um². A core of 44 x 159 um
(6,996 um², 57.9%) with a 1 um inset gives the outline of 46 x 161 um, at the specification's aspect of
1:3.5.

The top's own cells come to 17,000 × 0.16 ≈ 2,700 um², and the eight SRAMs to 8 × 33.25 × 46.8 =
12,450 um². At the specification's 52% they need (2,700 + 12,450) / 0.52 ≈ 29,100 um². The die is the
partition row plus the strip and a band of top rows above the row. Its width is 7 + 8 × 46 + 7 × 3 + 7 =
403 um and its height 57 + 161 + 3 = 221 um. The area left to the top is 89,063 - 8 × 7,406 - 750 =
29,065 um², which gives 52.1%.

The floorplan figures are listed below.

==========================  ========================================  ==============================================
Item                        Figure                                    Status
==========================  ========================================  ==============================================
Partition cells and area    25,000 cells, 4,050 um² with taps         first figure, replaced after first synthesis
Partition outline           46 x 161 um, core 44 x 159 um             first figure, replaced after first synthesis
Partition utilization       57.9%                                     first figure, replaced after first synthesis
Partition row               R0, x = 7 + 49·k um, y = 57 um            first figure, replaced after first synthesis
Channels                    3 um                                      first figure, replaced after first synthesis
Top own area                2,700 um² cells, 12,450 um² SRAMs         first figure, replaced after first synthesis
Die                         403 x 221 um                              first figure, replaced after first synthesis
Top utilization             52.1%                                     first figure, replaced after first synthesis
South strip                 57 um tall, full width                    first figure, replaced after first synthesis
Keep-out                    30 x 25 um, x = 186.5 to 216.5 um,        size and place from the requirements, position
                            y = 0 to 25 um                            follows the die width
==========================  ========================================  ==============================================

The channels of 3 um are under the specification's 12 um. The partition's north edge carries 257 pins and
its south edge 287, on M3 and M5 over 44 um, which leaves several free tracks between pins on both layers
(0.036 and 0.048 um pitch).

6.2 SRAM placement and keep-out
-------------------------------

The SRAMs (33.25 x 46.8 um, every signal pin on the west side of the macro on M4, obstructions on M1 to M4)
are placed by coordinate with their top edges 1.5 um below the partition row, at y = 8.7 to 55.5 um. SRAMs
0 to 3 stand in R0 with their pins facing west. From x = 4 um each takes a logic column of 12 um and then
its macro, so SRAM 3's east edge lies at x = 185 um, 1.5 um west of the keep-out. SRAMs 4 to 7 mirror them
(MY) with their pins facing east. The placement is listed below.

======  ===================  ================  ==============================
SRAM    Macro x (um)         Orientation       Logic column x (um)
======  ===================  ================  ==============================
0       16.00 to 49.25       R0                4.00 to 16.00
1       61.25 to 94.50       R0                49.25 to 61.25
2       106.50 to 139.75     R0                94.50 to 106.50
3       151.75 to 185.00     R0                139.75 to 151.75
4       218.00 to 251.25     MY                251.25 to 263.25
5       263.25 to 296.50     MY                296.50 to 308.50
6       308.50 to 341.75     MY                341.75 to 353.75
7       353.75 to 387.00     MY                387.00 to 399.00
======  ===================  ================  ==============================

No SRAM overlaps the keep-out and no SRAM pin faces it. Each SRAM lies within 9 um of the centre of its
partition, so the capture bus drops south and makes a short horizontal jog over the macro on M6 to the
pins. Each logic column holds the capture control of its subcarrier and the buffers of its capture bus.
The keep-out gets a placement blockage and routing blockages on M1 to M7, and the power grid stops at its
edge. The space above it, between SRAMs 3 and 4 (33 x 32 um), holds the read register and the last stage
of the read mux, where the west and east read buses meet. The band under the SRAMs (8.7 um) and the logic
columns hold the rest: the fine correlator, divider and result port west of the keep-out, and the APB block
east of it, near the east pins.

7 Power grid
============

The partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top adds M7 straps
over the partitions and the strip, joined to the partitions' M6, and M5 straps over each SRAM for its M4
supply pins. The grid stops at the edge of the keep-out. The feed points of the top grid are set in the
power grid script.

The specification's static IR-drop limit of 2% per rail is shared between the levels, because their drops
add. The shares at SS (0.63 V) are listed below.

==================  ======  ========  ==================================================================
Level               Share   Drop      Load
==================  ======  ========  ==================================================================
``acq_part``        0.8%    5.0 mV    its own SS workload power
``acq_top``         1.2%    7.6 mV    top cells, 6 mW per SRAM, and each ``acq_part`` instance with its
                                      own SS workload power
Sum                 2.0%    12.6 mV
==================  ======  ========  ==================================================================

The top's IR run fails when a partition instance carries zero current, so that the drop of the top grid
above the partitions is never left out. The SRAM current rests on the specification's 6 mW and not on the
macro's own model.

8 Hold plan
===========

8.1 Classes
-----------

Hold is the main timing risk. The three hold-critical classes, their fixes and the class under which the
hold-fix report counts them are listed below.

=======================================  =================================================  ==================
Class                                    Fix                                                Reported as
=======================================  =================================================  ==================
Capture bus: partition port registers    SRAM ``k``'s clock arrives 60 ps at SS (about      macro pins, in the
to the SRAM ``wd_in`` pins               33 ps at FF) before partition ``k``'s port         partition's report
                                         registers, both from column driver ``k``. The
                                         partition's SDC puts a hold requirement
                                         (``set_output_delay -min``) on ``cap_valid``,
                                         ``cap_data`` and ``det_valid``, so the delay
                                         cells land inside the partition
``clk_dsp`` to ``clk_div2`` at the       divider clocked early, ``clk_div2`` leaves         domain crossings
read register                            balanced within 20 ps before the read register
Scan chains across partition             lockup latch (DLLx1) wherever a chain passes       scan
boundaries and domains                   between branches of different latency
=======================================  =================================================  ==================

8.2 Capture-bus hold at FF
--------------------------

Column driver ``k`` is the last shared tree cell, so common-path pessimism is removed only up to it and the
uncommon path holds the whole partition tree. The check at FF, with the flat 5% derate, is

.. code-block:: text

   slack = 0.95·(Lp + tcq + D) - 1.05·Ls - thold - U

The terms are listed below. The SRAM figures come from its typical-only Liberty and are estimates.

=============================================================  ===========
Term                                                           FF
=============================================================  ===========
Lp, column driver to port register (250 ps at SS × 0.57)       142.5 ps
Ls, column driver to SRAM ``k`` (Lp - 33 ps)                   109.5 ps
tcq, port register clock to output (SDFHx1 LVT, about 2 fF)    33.8 ps
thold, SRAM ``wd_in`` hold (estimate)                          50 ps
U, hold uncertainty                                            10 ps
Slack with no delay cells                                      -7.5 ps
Slack with delay D on the path                                 -7.5 ps + 0.95·D
=============================================================  ===========

The slack rests on a few ps either way, so the capture ports carry a hold requirement derived from these
figures. At FF the data must reach the SRAM pin no earlier than 1.05 × 109.5 + 60 ≈ 175 ps after the edge at
column driver ``k``, which is about 40 ps after the port registers' own early clock arrival (0.95 × Lp). The partition's functional SDC holds this requirement, with a small allowance for the common-path
credit that only the partition's own analysis gives. ``det_valid`` carries it as well, because it reaches
the SRAM's write enable through the capture control in the same cycle. At SS (Ls = 190 ps, tcq about 60 ps)
the check passes by about 35 ps without any delay cell, so the FF figure is the binding one. The figures are
replaced from the first clock tree. The offset of 60 ps at SS stays inside the 100 ps skew target.

8.3 Hold-fix shares
-------------------

The remaining hold misses are repaired by the flow with a margin, and each hold buffer is classed by the
endpoint that it fixes. Cells of both modes are counted together. The expected shares are listed below,
against the specification's limits of 8% in the partition and 10% at the top.

==================================================  ==========  ============  ======
Item                                                Level       Area          Share
==================================================  ==========  ============  ======
Capture-bus padding                                 partition   37 um²        0.9%
Scan                                                top         60 um²        2.2%
Lockup latches, 128 × DLLx1 (0.219 um²)             top         28 um²        1.0%
SRAM control pins and domain crossings              top         25 um²        0.9%
Top total                                           top         113 um²       4.2%
==================================================  ==========  ============  ======

Padding the 2,048 capture bits at the top instead would cost about 149 um² and bring the top to 9.7%,
which is why the repair is placed in the partitions.

9 Scan
======

Each partition has 4 scan chains and the top has 32. Top chain ``j`` starts with a segment of top flops of
all three domains and then passes through chain ``j`` mod 4 of partition ``j`` div 4, so every partition
chain is used once. A lockup latch sits at the partition entry and exit and between the ``clk_dsp``,
``clk_div2`` and ``pclk`` segments, which gives 4 per chain and 128 in all. Chains are stitched in
placement order by the project's own script, because the flow's scan insertion cannot replace flops on
ASAP7. The ASAP7 scan flop has only an inverted output, so the chains invert. Shift runs at 100 MHz with
every flop on the ``clk_dsp`` pin and the divider bypassed.

10 Verification
===============

The specification (this document and the interface specification) and a bit-exact reference model in
SystemVerilog come before the RTL. The model computes ``P``, ``R``, the metric, runs, ``det_pos``, the
window contents and the fine search with its result word. Each level has a self-checking testbench,
written from the specification by someone other than the RTL's author. The stimulus builds frames with
Zadoff-Chu training sequences quantized to 8 bits, random data, a 2x2 mixing matrix with optional swap and
conjugation, noise and a random offset per subcarrier.

The runs are listed below. The top runs print ``FIGURE symbols_per_cycle``, ``FIGURE detect_latency_cycles``
and ``FIGURE fine_search_cycles``, against the specification's limits of at least 64, at most 20 and at
most 1,099.

=====================  ==============================================================================
Testbench              Runs (``+test=``)
=====================  ==============================================================================
``acq_part_tb``        detect, thresholds, gaps, enable, reset, highthresh
``acq_top_tb``         workload, swapconj, thresholds, gaps, simultaneous, backpressure, apb, rst_dsp,
                       presetn, rearm, coarse
=====================  ==============================================================================

The workload run feeds all eight subcarriers in every cycle and gives the activity for power. Each reset is
tested alone, in mid-traffic, with an access in the first cycle after it ends. The design review table
names the run that covers each of its cases.

The project's own scripts cover a scan shift simulation through every chain, a four-state Icarus
simulation in which no control output is unknown after reset, and flat timing of the whole hierarchy in
OpenSTA on each level's final netlist and SPEF. They also cover the targets that the sign-off command does
not measure: skew and insertion delay across levels, utilization, channels, keep-out, hold-fix shares by
class, the Vt mix and the sum of the two levels' IR drops. A CI check holds the placed design and the
flow's settings to the floorplan and scan targets.

11 Flow
=======

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage, each saving a database, run by
make with stamps computed from the content of the inputs. The stages are synthesis, floorplan, power grid,
placement, scan, clock tree, global route, detailed route, ECO, final and views. The partition is built
first, and its LEF and its Liberty for each corner, each written in a session of its own, are used by the
top. Thread counts are fixed, so runs repeat exactly. Flops and clock buffers are LVT, and SLVT is used
only where a path needs it, at most 35% of the cells of each level.

12 RTL freeze
=============

RTL freeze has not been declared yet. At freeze the partition outline joins the locked limits and coverage
joins the CI runs.
