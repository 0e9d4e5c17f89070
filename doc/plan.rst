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
the APB result registers. The first synthesis gives 27,550 cells per partition (R1) and 30,655 cells at
the top (R4), about 251,000 cells and eight SRAM macros before scan, clock tree and repair, against the
requirements' estimate of about 217,000 cells as placed.

What is seen at the ports and registers is stated in the interface specification. This document states
how it is built. Figures from the flow name their run in the run table (R1 to R5). Section 13 lists where
the build departs from the first version of this plan.

The names below are fixed, because the locked limits and the scripts find objects by them.

==================  ========================================================================================
Item                Names
==================  ========================================================================================
Levels              ``acq_part`` (instances ``u_part0`` to ``u_part7``, west to east, written out), ``acq_top``
Partition units     ``acq_part_input``, ``acq_part_delay``, ``acq_part_products``, ``acq_part_msum``,
                    ``acq_part_metric``, ``acq_part_plateau``, ``acq_part_stream``
Top units           ``acq_clock``, ``acq_reset``, ``acq_capture``, ``acq_readout``, ``acq_fine`` (with
                    ``acq_fine_fetch``, ``acq_fine_mac``, ``acq_fine_select``), ``acq_sched``, ``acq_result``,
                    ``acq_apb``
Wrappers            ``acq_sram`` (instances ``u_sram0`` to ``u_sram7``), ``acq_clk_gate``, ``acq_clk_mux``,
                    ``acq_sync``
Clocks              ``clk_dsp`` (port), ``clk_div2`` (generated, at the output of ``u_clock.u_div2_mux``),
                    ``pclk`` (port)
Clock cells         ``u_clock.div2_q`` (divider register), ``u_clock.u_div2_gate`` (ICG),
                    ``u_clock.u_div2_mux`` (bypass mux), ``u_clock.u_pclk_mux`` (pclk test mux)
Modes               ``func``, ``shift``
Resets              ``rst_dsp_n``, ``presetn`` (top ports), ``rst_n`` (partition port)
Parameter           ``METRIC_POS`` = 4, set in the partition's RTL and never overridden by the top
==================  ========================================================================================

2 Partition
===========

2.1 Units and pipeline
----------------------

Every partition unit runs on ``clk_dsp``. ``M`` = ``METRIC_POS`` = 4 metric positions are evaluated per
cycle, so positions are spaced by ``S`` = 8/``M`` = 2 symbols, which is the coarse resolution. The value
was chosen from the first synthesis (section 6.1). The units and their pipeline depths are listed below.

======================  =====================================================================  ======
Unit                    Function                                                               Cycles
======================  =====================================================================  ======
``acq_part_input``      rx port registers, truncation of each I and Q to bits [7:4]            1
``acq_part_delay``      32-symbol delay of the truncated samples (4 words of 128 bits)         0
``acq_part_products``   conj(t(n))·t(n+32) and abs(t(n+32))² per symbol, summed over X and Y,  2
                        then lane sums over the first 2, 4, 6 and 8 symbols of the word
``acq_part_msum``       moving sums ``P`` and ``R`` over 32 symbols at ``M`` positions, each   1
                        the last total plus the new lane sum less the lane sum 4 words back
``acq_part_metric``     256·abs(P)² against ``cfg_thresh``·R², pipelined multipliers            4
``acq_part_plateau``    run tracking, run limit of 32 positions, centre, ``det_valid`` and     2
                        ``det_pos``
``acq_part_stream``     sample delay to the capture-bus port registers                         12
======================  =====================================================================  ======

The detection path from the input to the plateau is 10 cycles deep. With the port register it forms the
11-cycle decision of the interface specification, section 4.3. The sample path is ``D_s`` = 12 cycles.
The metric, run, centre and detection rules are those of the interface specification, sections 4.2 to
4.4.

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

The partition holds each detection until the first word start ``W`` with ``W`` - ``c`` >= 104 (interface
specification, section 4.3), so that the main run of a plateau can replace a position that passes alone at
its edge. The decision needs symbol ``L`` + 67, with ``L`` the last position of the run, and then 11 cycles.
It always comes before that word, because ``L`` - ``c`` is at most 31, so ``W`` is the first word start at
or after ``c`` + 104 whatever the length of the run. For a clean header with first training symbol ``h``,
``f`` lies between ``h`` + 56 and ``h`` + 63. The cases are listed below, against the specification's limit
of 20 cycles.

==========================================================  ===============  ========
Case                                                        (W - f)/8        Latency
==========================================================  ===============  ========
Centre at the first training symbol (``c`` = ``h``)         6                19
Centre up to 8 symbols after it (``c`` <= ``h`` + 8), the   up to 7          20
last centre whose fine search still covers ``h``
==========================================================  ===============  ========

104 is the largest hold that keeps the second case within 20 cycles. Every run that ends at most 44 symbols
after the held centre is decided while the detection is held, because its deciding word then enters no
later than the word that reports it.

The top testbench measures 20 cycles in its workload run (section 10), where centres fall up to 7
symbols after the header. A gap in ``rx<k>_valid`` after the
header adds its cycles to the latency, because positions count valid symbols only.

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
``acq_clock``     clk_dsp     divider register and ICG, bypass mux (``clk_div2`` root), pclk test mux,
                              ``res_phase`` registers
``acq_reset``     all         one reset synchronizer per domain, reset distribution registers
``acq_capture``   clk_dsp     per subcarrier: write pointer, freeze, count of 64 words, COARSE count
``acq_readout``   clk_dsp     read address, one 4:1 read mux on each side of the keep-out (a chain of
                              AND-OR stages, one at each SRAM), one 256-bit read register
``acq_fine``      clk_div2    fine correlator (window reads, products and sums, offset selection)
``acq_sched``     clk_div2    round-robin choice of the next frozen window
``acq_result``    clk_div2    result port, held result and its handshake to ``pclk``
``acq_apb``       pclk        APB3 slave, register file, result landing and ``RES0`` shadow
================  ==========  ========================================================================

The top's own logic comes to 30,655 cells, 4,960 of them flops, and about 4,080 um² (R4, ``acq_part``
as a black box). This is 80% over the specification's estimate of about 17,000 cells. Most of it is the
fine correlator (about 15,400 cells) and the APB register file with its 1,024 reference bits. Nothing was
padded or cut to approach the estimate.

3.2 Capture
-----------

``cap_data`` runs from the partition's port registers straight to the ``wd_in`` pins of SRAM ``k``, and
``cap_valid`` and ``det_valid`` decide the write enable and the freeze in the same cycle (interface
specification, section 6.1). SRAM ``k`` and the capture control of subcarrier ``k`` are clocked from column
driver ``k`` (section 5). The capture bus thus has one hold-critical segment of 2,048 bits, and its repair
is placed inside the partitions (section 8).

A window is read only while it is frozen, and a frozen window takes no write, so reads and writes never
meet at the SRAM's single port. A release while a read is under way comes only with an abandoned search
(interface specification, section 7.4) or with ``rst_dsp_n``, so the read that it overrides is never used.
``acq_capture`` also counts the valid ``rx<k>`` words after the detection word, including the words still
inside the partition, to form the 17-bit COARSE field (interface specification, section 7.3).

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

==============================================================  ===============  ===============
Item                                                            Budget           Measured
==============================================================  ===============  ===============
16 offsets x 64 positions                                       1,024            1,024
SRAM reads of the first words, pipeline fill, result forming    75 at most       48
Total, against the specification's limit (under 1,100)          1,099 at most    1,072
==============================================================  ===============  ===============

The measured figure is the top testbench's ``fine_search_cycles`` between back-to-back results (section
10). An offset's 64 symbols span at most 9 words, so re-reading them per offset without overlap would add
144 cycles and give 1,168. The correlator therefore holds the current and the next word and fetches the
first word of the next offset during the last positions of the current one. One word serves 8 positions,
so the read path has 8 ``clk_div2`` cycles per word and the 144 reads of a search hide behind the position
cycles.

A read request is taken in the first ``clk_dsp`` cycle of a ``clk_div2`` cycle. The SRAM select and address
registers load at the next edge, the SRAM reads at the edge after, and the read register loads at the third
edge. Requests are taken only on alternate ``clk_dsp`` cycles, so the select register ``rd_sub_q`` never
changes at the edge before a load of the read register. The path from ``rd_sub_q`` through the read chains
to the read register therefore has two ``clk_dsp`` cycles, and the top's functional constraints give it a
multicycle path of 2 for setup, with hold kept at the launch edge. The formal proof
``checks/formal/readout_select.sby`` (``make proof``) shows the property on the RTL of ``acq_clock`` and
``acq_readout`` from any state after a reset, and fails when the read side's phase is taken from a free
input (``make proof-fault``). The SRAM's read output to the read register stays a single-cycle path.

3.4 Scheduling, results and configuration
-----------------------------------------

``acq_sched`` starts the searches in the round-robin order of the interface specification, section 6.2.
``acq_result`` offers each result on the result port and passes it to ``pclk`` by a four-phase request and
acknowledge handshake on a held result register that has no reset. ``acq_apb`` lands it in ``RES0`` to
``RES4`` and keeps the ``RES0`` read shadow (interface specification, section 8.3).

The thresholds and ``SC_EN`` are copied into ``clk_dsp`` registers while the synchronized enable is low
and drive the partitions' ``cfg_`` ports from there. The fine correlator reads the reference registers
directly, only while ``BUSY`` is high, and the write rule of the interface specification, section 8.1,
keeps them constant over that time, so this crossing is static. The top testbench checks it from the
ports in every run: while the correlator may be enabled (from the ``CTRL`` write that sets ``ENABLE`` to
the first ``STATUS`` read with ``BUSY`` low after it is cleared), an accepted reference write or a
reference read that differs from its value at ``ENABLE`` fails the run, and all 32 words are read back at
the end. The bench may not reach inside the design, so a k-induction proof on ``acq_apb`` and ``acq_fine``
covers the correlator's own side (``make proof-reference``). No reference word changes while its
synchronized enable, a running search, a held result or its busy flag is high. The proof assumes at
least two ``clk_div2`` edges between ``pclk`` edges and an APB3 master that holds its access, and it
covers the functional mode only. After a ``PRESETn`` the busy synchronizer is cleared, so the lock then
rests on that clock ratio alone, and the proof fails with one edge per ``pclk`` period.

4 Resets
========

Every flop has a synchronous reset, because the ASAP7 scan flops have no asynchronous one. ``acq_reset``
holds one two-stage ``acq_sync`` per domain and the registers that distribute each reset, including
``rst_n`` to every partition. The divider register is never held in reset. The release of ``rst_dsp_n``
only clears it, which can lengthen one ``clk_div2`` period to three ``clk_dsp`` cycles but never shortens
one, so ``clk_div2`` runs while its domain is in reset. The ``clk_div2`` reset is also asserted straight
from the ``clk_dsp`` synchronizer, so the result port stops at the first ``clk_div2`` edge at or after the
fourth ``clk_dsp`` edge of a reset. Every clock gate is open during reset. The reference registers and the
held result have no reset. The outcome of each reset alone is given in the interface specification,
section 3.

5 Clocking
==========

``clk_dsp`` enters at the south edge, 3 um west of the west routing corridor beside the keep-out. The root buffer drives a trunk north
around the keep-out to the centre of the strip's north side. From there an H-tree of equal delay reaches
eight column drivers, one under each partition. Column driver ``k`` drives partition ``k``'s ``clk_dsp``
pin, the clock pin of SRAM ``k`` and the capture control of subcarrier ``k``. A separate branch from the
centre drives the other top ``clk_dsp`` flops, balanced to the arrival at the partition flops.

The tree is built by ``flow/clock_tree_top.tcl``. The root buffer sits at the pin, the centre buffer above
the keep-out, and the two levels under the centre in the band, each midway between its children, so that
both branches of each level have the same length. From R22 each side branch first passes a buffer at the
head of its corridor, 5 um above the keep-out: driven straight from the centre, the east side net's
Steiner tree ran through the keep-out, the clock net repair set its buffers on that line, and the routed
branch went up the corridor, over the keep-out and down again (225 um, 160 ps at SS against 92 ps
estimated; SRAMs 4 to 7 were clocked up to 68 ps after the read register in R21). Each column driver
stands in its logic column just under the partition row and feeds up to four branches of its own: the
partition pin, the SRAM clock pin, the capture flops of that column and the partition's four scan exit
latches. Flops placed in logic column ``k`` are taken as subcarrier ``k``'s capture control, and every
other top ``clk_dsp`` flop hangs on the top branch. The lockup latches behind the partitions' scan
outputs drive the ``scan_out`` ports, and sign-off holds port registers to within 50 ps of the mean
arrival of the top's own ``clk_dsp`` registers. On the top branch, whose leaf trees reached them across
the die, they came 150 to 190 ps late (R16); as the latest leaves of their column's capture tree they
still came 102 to 116 ps late (R20). From R22 they take a branch of their own, one buffer beside the
column driver, which the delay pads bring to the top branch's arrival. After the tree builder, a flop,
latch or clock gate more than 40 um from its leaf buffer moves to the nearest leaf of the same tree if
that one is less than half as far (R21 had a ``clk_div2`` flop 81 um from its leaf, across the
keep-out). The two clock muxes' shared select inverter is sized to INVx4 and set between the muxes,
since both modes hold ``scan_mode`` constant and no repair reaches that net. The ``pclk`` mux is fixed
where the placer put it, beside that inverter, before the tree builder runs: the builder clones any clock
gate that is not fixed whose sinks lie in groups far apart, and moves it to the middle of its sinks, and
in R22 its clone of the ``pclk`` mux drove 77 ``pclk`` pins with 651.6 ps of slew at TT. The clock
network is dont-touch from the tree stage's setup repair on. A lockup latch opens on the falling edge,
which reaches a ``pclk`` or ``clk_div2`` leaf 40 to 57 ps after the rising edge, so one that hangs on a
late leaf can become the latest sink of its domain. After the ECO, each ``pclk`` or ``clk_div2`` sink
whose active edge falls and whose late arrival at SS lies more than 5 ps past the latest rising-edge
sink of its domain moves to the latest leaf of the same tree within 20 um that clocks it no later than
that sink, and both nets are routed again (``flow/clock_sinks_top.tcl``). Then each leaf net with a
register clock pin over 50 ps of slew at TT gets a repeater like its driver midway to those pins, which
drives them and the loads within 10 um of them (``flow/clock_slew_top.tcl``): the tree stage sets each
column's exit branch buffer beside the column driver, and the placer can put that column's exit latches
across an SRAM from it. The tree builder makes only
the leaf trees, under the capture branches, the top branch, ``clk_div2``, ``pclk`` and the ``pclk`` clock
gates. Delay pads (BUFx4) are then added one at a time at the head of a branch until it reaches its
target. The partition's flops are taken to lie behind its pin by the insertion that its slow-corner view
states. The arrivals are measured with the slow corner alone, because with both corners loaded the
``clk_div2`` latency up to its clock gate mixes them.

``clk_div2`` is a gated branch of ``clk_dsp``. The divider register ``u_clock.div2_q`` toggles at every
``clk_dsp`` edge and opens the ICG ``u_clock.u_div2_gate`` for every second ``clk_dsp`` pulse. The bypass
mux ``u_clock.u_div2_mux`` (a kit AO22 cell with an inverter on its select) follows, and ``clk_div2`` is
defined at its output with ``-edges {1 2 5}``, so it is high for 500 ps of every 2,000 ps. The first plan
took ``clk_div2`` from the register output. With that clock a zero-delay simulation lets ``clk_div2``
registers see values launched by ``clk_dsp`` at the same edge, while the gated clock has its edges exactly
on ``clk_dsp`` edges.

The gate and the bypass mux are placed at an early point of the tree, so that the ``clk_div2`` leaves
arrive within 20 ps before the read register's ``clk_dsp`` arrival and never after it. The divider branch
is padded against the mean arrival at the word registers ``u_fine.u_fetch.capture_word`` that capture the
read register, since those stand at the far end of the ``clk_div2`` tree. The read register
then launches into ``clk_div2`` flops whose clock is no later than its own. The paths back from
``clk_div2`` to ``clk_dsp`` (read requests) see a capture clock up to 20 ps late, and their few hold
buffers are counted as domain crossings. In ``shift`` the bypass mux gives the ``clk_div2`` flops
``clk_dsp`` directly and the test mux ``u_clock.u_pclk_mux`` gives the ``pclk`` flops ``clk_dsp``.

The insertion budget at SS is listed below. The delay pads that hold the SRAM lead and the balance to the
partition flops add to it. The insertion and skew measured by the flat run (``make flat-timing``, late
arrival with the 5% derate) on the current layout are given in the README's table of targets and results.

=======================================================  =========  ==========  ======================
Segment                                                  clk_dsp    clk_div2    Measured
=======================================================  =========  ==========  ======================
Pin to the centre of the H-tree                          120 ps     120 ps      per segment not
H-tree to column driver                                  150 ps     none        measured
Clock gate and bypass mux                                none       80 ps
Partition pin to flop, top branch or clk_div2 tree       250 ps     320 ps      240 ps (R5)
Total                                                    520 ps     520 ps      README's table
Specification's limit                                    600 ps     720 ps
Margin                                                   80 ps      200 ps
=======================================================  =========  ==========  ======================

The skew target is 100 ps within each domain across all partitions. It includes the deliberate offset of
the SRAM clocks (section 8). The partition's own tree has a skew of 18.5 ps at SS and 13.7 ps at FF, with
367 tree cells (67.6 um², R5).

The constraints are one SDC per level and mode, in ps. They hold the uncertainties of the requirements,
5% early and late derates on cells and nets, and 10% on the SRAM, whose Liberty is typical only. Port
budgets are taken from the mean clock arrival at the port registers. ``pclk`` is asynchronous to both core
clocks, and every crossing to or from it is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, never by clock groups. ``clk_dsp`` and ``clk_div2`` are timed both ways with no
exception.

6 Floorplan
===========

6.1 Partition
-------------

The first floorplan was sized from 25,000 cells of 0.16 um² at ``METRIC_POS`` = 2 (46 x 161 um). The
first synthesis (R1) gave 16,027 cells and 2,645.5 um² at 1 position a cycle, 19,977 cells and 3,185.3 um²
at 2, and 27,550 cells and 4,238.3 um² (5,982 flops, SLVT 6.6%) at 4. ``METRIC_POS`` = 4 is the nearest to
the specification's estimate of 25,000 cells among the synthesized counts, so it was set to 4 and the
coarse resolution is 2 symbols. Note that the estimate is an as-placed figure. As placed, 2 positions a
cycle gave about 26,000 cells (R2) and 4 gave 32,659 (R8), so 2 would have been nearer. The RTL stays at
4, and the outline, the die and every routed figure below rest on it. 4 is the only supported value. The
counts at 1 and 2 (``make count``) serve this choice alone, and the figures of the interface
specification, sections 4.3, 4.4 and 6.1, hold at 4 only.
The outline was then sized from the synthesized area with the allowances listed below (R3).

==================================  ================  ================================
Item                                Allowance         Measured
==================================  ================  ================================
Synthesized cells                   4,238 um²         4,238.3 um² (R1)
Scan swap                           436 um²
Placement repair                    282 um²
Clock tree                          65 um²            67.6 um² (R5)
Repair after the tree               146 um²
Hold repair                         180 um²           20.05 um² (R5)
Taps                                55 um²
Total                               about 5,400 um²
==================================  ================  ================================

At the specification's 58% that needs a core of about 9,310 um². The core is 941 sites by 678 rows, 50.814 x
183.06 um (9,302 um², 58.1% with every allowance). With a core inset of 1.08 um the outline is 52.974 x
185.22 um, at the specification's aspect of 1:3.50. Utilization is 54.7% after placement (R3) and 55.8%
after global route (R5), and the remaining allowances bring it towards the target.

Utilization is measured by the project's own script. In the partition it is the standard-cell area (taps
included, fill and decap excluded) over the core. At the top it is the top's standard cells plus the SRAMs
over the core less the partition outlines and the keep-out.

The partition routes on M2 to M6 and has taps every 25 um. Its pins alternate between M5 and M3 along
each edge, in the order listed below.

======  =====  ============================================================================================
Edge    Pins   Order, west to east
======  =====  ============================================================================================
North   257    ``rx_valid``, then ``rx_data[0]`` to ``rx_data[255]``
South   287    ``cap_data[0]`` to ``cap_data[127]``, control pins, ``clk_dsp`` at the centre, control pins,
               ``cap_data[128]`` to ``cap_data[255]``
======  =====  ============================================================================================

6.2 Top
-------

The top floorplan is derived by its floorplan script from the synthesized netlist and the partition's
LEF. The expected top cell area is 1.1 x (4,112 um² of netlist + 362 um² of scan swap + 173 um² of port
buffers + 28 um² of lockup latches) = 5,142 um², where the 10% covers the tree and timing repair. The eight
SRAMs take 8 x 33.25 x 46.8 = 12,449 um². At the specification's 52% the top needs (5,142 + 12,449) / 0.52
= 33,828 um² of its own. The netlist figure is that of the netlist at RTL freeze (section 12). The first
synthesis gave 4,075 um² and a die 0.27 um lower.

Partitions are placed on a step of 0.432 um, a whole number of sites and of M3 and M5 tracks, so their pins
stay on the top's tracks. The pitch is 56.16 um, which leaves channels of 3.186 um, under the
specification's 12 um. Partition ``k`` lies at x = 6.912 + 56.16·``k`` um, so the die is 2 x 6.912 + 7 x
56.16 + 52.974 = 459.918 um wide. The height follows from the area. The core width of 457.758 um needs
(33,828 + 8 × 9,811.8 + 718) / (457.758 × 0.27) = 915 rows, where 718 um² is the part of the keep-out inside
the core. They are the 686 rows of the partition row, a north band of 11 rows (2.97 um) for the rx port
buffers and a strip of 218 rows (58.86 um). The strip must also hold an SRAM (46.8 um) above a gap of
1.5 um and a band of 15 um, which takes 235 rows (63.45 um), so the band sets the strip. With the inset of
1.08 um the die is 459.918 x 253.800 um, and the partition row sits at y = 64.53 um. The core less the
partitions and the keep-out gives the top 35,978 um², so the expected utilization is 48.9%. The band was
10.2 um, from the area alone, until R15. It held 46% of the detailed route's violations in R14, so it
was widened.

The floorplan figures are listed below.

==========================  ============================================  ====================================
Item                        Figure                                        Source
==========================  ============================================  ====================================
Partition cells and area    27,550 cells, 4,238.3 um² synthesized         R1
Partition outline           52.974 x 185.22 um, core 50.814 x 183.06 um   R3
Partition utilization       54.7% placed, 55.8% after global route        R3, R5
Partition row               R0, x = 6.912 + 56.16·k um, y = 64.53 um      top floorplan derivation
Channels                    3.186 um                                      top floorplan derivation
Top own area                5,142 um² cells, 12,449 um² SRAMs             top floorplan derivation
Die                         459.918 x 253.800 um                          top floorplan derivation
Top utilization             48.9% expected                                top floorplan derivation
South strip                 63.45 um (235 rows), full width               top floorplan derivation
SRAMs                       y = 16.224 to 63.024 um                       top floorplan derivation
Keep-out                    30 x 25 um, x = 214.959 to 244.959 um,        centred on the south edge
                            y = 0 to 25 um
==========================  ============================================  ====================================

6.3 SRAM placement and keep-out
-------------------------------

The SRAMs (33.25 x 46.8 um, every signal pin on the west side of the macro on M4, obstructions on M1 to M4)
are placed by coordinate with their top edges 1.506 um below the partition row, at y = 16.224 to 63.024 um
on the M4 pitch. SRAMs 0 to 3 stand in R0 with their pins facing west. From x = 4 um each takes a logic
column of 17.294 um and then its macro, so SRAM 3's east edge lies 8.783 um west of the keep-out. SRAMs 4
to 7 mirror them (MY) with their pins facing east, and SRAM 4 lies 8.783 um east of the keep-out. The
placement is listed below (top floorplan derivation).

======  ===================  ================  ==============================
SRAM    Macro x (um)         Orientation       Logic column x (um)
======  ===================  ================  ==============================
0       21.294 to 54.544     R0                4.000 to 21.294
1       71.838 to 105.088    R0                54.544 to 71.838
2       122.382 to 155.632   R0                105.088 to 122.382
3       172.926 to 206.176   R0                155.632 to 172.926
4       253.742 to 286.992   MY                286.992 to 304.286
5       304.286 to 337.536   MY                337.536 to 354.830
6       354.830 to 388.080   MY                388.080 to 405.374
7       405.374 to 438.624   MY                438.624 to 455.918
======  ===================  ================  ==============================

No SRAM overlaps the keep-out and no SRAM pin faces it. Each SRAM lies within 12.3 um of the centre of
its partition, so the capture bus drops south and makes a short horizontal jog over the macro on M6 to the
pins. Each logic column holds the buffers of its capture bus and the capture flops placed there.
The keep-out gets a placement blockage and routing blockages on M1 to M7, and the power grid stops at its
edge. The routing blockages reach from the keep-out's west and east edges out to the next vertical M3
track (30 nm at most): with the edges between tracks, the router set a via on the first track outside
and its M2 enclosure ended 16 nm from the blockage (R22). The band under the SRAMs (15.1 um) is cut in two by the keep-out, so every band net that crosses
it climbs beside the keep-out to the space above. The 8.783 um between the keep-out and SRAMs 3 and 4
forms a routing corridor on each side. With 1.871 um gaps the global route left 5,713 overflow there and
routed 3,166 of it through the keep-out (R11). The rows are cut out of both corridors and out of a 4 um
turning zone above the keep-out, from SRAM 3 to SRAM 4 and up to y = 29 um, so that no cell stands where
the corridor nets climb and turn. Before, with soft blockages in the corridors only, legalization left
about 90 cells in each corridor and the read registers started 1 um above the keep-out, and 719 of the
792 router violations of R16 lay in the corridors and the 4 um above the keep-out. The space above the
zone, between SRAMs 3 and 4 (47.6 x 34.0 um), holds the read register and the last stage of the read
mux, where the west and east read chains meet. The read register and the fine correlator's three word
registers (1,024 flops) are fixed there before placement, from the first row above the zone
(y = 29.16 um), one bit's four registers side by side, in groups spread evenly over every other row,
because the placer otherwise puts them in the east band and the buses overflow M6 around the keep-out
(run R9). From R22 each bit's joining gate (the OA21 behind the read register's load mux, where the two
chains meet) is fixed as well, in the free row beside its read register; left to the placer, 42 of the 256
went below that space in R20 and R21, and their east chains crossed above the keep-out and came back
down (the worst setup paths of R21). The band under the
SRAMs and the logic columns hold the rest: the fine correlator, divider and result port west of the
keep-out, and the APB block east of it, near the east pins. The scan ports of the four top chains that
pass through partition ``k`` stand on the south edge under that partition, on M3.

7 Power grid
============

The partition has M1 and M2 rails, M5 straps at a pitch of 5.4 um and M6 straps at a pitch of 5.4 um,
which are its VDD and VSS pins. The top's own area has M1 and M2 rails, M5 straps every 5.4 um (10.8 um up
to R19) and M6 straps every 5.4 um. M7 straps 0.544 um wide every 10.8 um run over the whole core and are the block's
supply pins. The partitions' M6 pins are joined to the M7 straps with vias on a cut pitch of 0.078 um.
M5 straps every 2.16 um over each SRAM reach its M4 supply pins. The core straps run down to each SRAM's
bottom edge, so that the band's top rows reach an M5 strap, and keep 1 um from its pin sides and top
edge. The rows in the 1.5 um between the SRAMs' top edges and the partition row are cut over the whole
width. Over an SRAM their rails reach no M5 strap: in R16 a ``clk_div2`` leaf buffer in that row over
SRAM 3 gave the top's worst drop, 1.28% against 1.2%. Cut over the SRAMs alone (R19), the pieces left in
the logic columns ended 9.4 um from their last strap, and a capture clock buffer at such an end beside
SRAM 4 gave 1.56% on VDD; the band's rows, cut at the corridors, ended as far from theirs under SRAM 3,
where a ``clk_dsp`` trunk buffer gave 1.66% on VSS. Both led to the top's M5 pitch of 5.4 um from R20.
The grid has no shape in the keep-out.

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

The top's IR run must fail when a partition instance carries zero current, so that the drop of the top
grid above the partitions is never left out. The SRAM current rests on the specification's 6 mW and not
on the macro's own model. The partition's whole sign-off run gives 0.47% on VDD and 0.50% on VSS (R8).
The top's gives 3.72% and 2.88% (R11), worst in the band at the keep-out's east edge, where the grid stops
and the rails are fed from one side, so the sum misses 2% on both rails.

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
``clk_dsp`` to ``clk_div2`` at the       gate and bypass mux early in the tree,             domain crossings
read register                            ``clk_div2`` leaves balanced within 20 ps before
                                         the read register
Scan chains across partition             lockup latch (DLLx1) wherever a chain passes       scan
boundaries and domains                   between branches of different latency
=======================================  =================================================  ==================

8.2 Capture-bus hold at FF
--------------------------

Column driver ``k`` is the last shared tree cell, so common-path pessimism is removed only up to it and the
uncommon path holds the whole partition tree. The check at FF, with the flat 5% derate, is

.. code-block:: text

   slack = 0.95·(Lp + tcq + D) - 1.05·Ls - thold - U

The terms are listed below. The SRAM figures come from its typical-only Liberty and are estimates. Ls is
the planned offset from Lp. The built tree's arrivals and the flat hold of the capture bus at FF are given
in the README's table of targets and results and in the run records.

=============================================================  =================  ===============
Term                                                           Planned            Measured
=============================================================  =================  ===============
Lp, column driver to port register                             142.5 ps           130 to 144 ps
                                                                                  (R5, pin to flop)
Ls, column driver to SRAM ``k`` (Lp - 33 ps)                   109.5 ps           README's table
tcq, port register clock to output (SDFHx1 LVT, about 2 fF)    33.8 ps
thold, SRAM ``wd_in`` hold (estimate)                          50 ps
U, hold uncertainty                                            10 ps
Slack with no delay cells                                      -7.5 ps
Slack with delay D on the path                                 -7.5 ps + 0.95·D
=============================================================  =================  ===============

The slack rests on a few ps either way, so the capture ports carry a hold requirement derived from these
terms. The partition's functional SDC sets ``set_output_delay -min`` of -25 ps on ``cap_data``,
``cap_valid`` and ``det_valid``, a requirement of 25 ps after the mean clock arrival at the port registers
on top of the 10 ps hold uncertainty. The sum 1.05 × 109 + 50 - 1.05 × 142 gives 15.4 ps, and 10 ps more is
kept for the common-path credit that only the partition's own analysis gives. ``det_valid`` carries it as
well, because it reaches the SRAM's write enable through the capture control in the same cycle. At SS the
same sum is smaller, so the FF figure binds.

After the partition's clock tree and global route the capture ports meet this requirement at SS and FF
with no hold cell (R5). Across both levels this class is checked by the flat hold run at FF
(``make flat-timing``), whose figure is in the README's table of targets and results.

8.3 Hold-fix shares
-------------------

The remaining hold misses are repaired by the flow with a margin, and each hold buffer is classed by the
endpoint that it fixes. Cells of both modes are counted together. The shares that ``make targets``
measured on the final databases of the runs named are listed below, against the specification's limits of
8% in the partition and 10% at the top. The shares of the current layout are in the README's table of
targets and results. The top repairs hold after its clock tree only (section 5).

==================================================  ==========  ============  ======  ==============
Item                                                Level       Area          Share   Run
==================================================  ==========  ============  ======  ==============
Macro pins (capture bus)                            partition   0 um²         0%      R8
Scan                                                partition   13.71 um²     0.27%   R8
Other                                               partition   4.45 um²      0.09%   R8
Partition total, 249 cells                          partition   18.15 um²     0.35%   R8
Macro pins                                          top         0 um²         0%      R11
Scan                                                top         181.38 um²    3.55%   R11
Domain crossings                                    top         1.17 um²      0.02%   R11
Other                                               top         9.11 um²      0.18%   R11
Top total, 2,629 cells                              top         191.65 um²    3.75%   R11
==================================================  ==========  ============  ======  ==============

The plan expected about 60 um² of scan padding at the top. The built top needs three times that, since its
chains pass between branches whose arrivals differ by tens of ps at FF.

The first plan expected 37 um² of capture-bus padding in the partition. Padding the 2,048 capture bits at
the top instead would cost about 149 um² and bring the top to about 5.1% of its built area.

9 Scan
======

Each partition has 4 scan chains of about 1,500 flops (5,982 flops in all). The top has 32 chains. Top
chain ``j`` runs from ``scan_in[j]`` through a segment of ``pclk`` flops, a lockup latch, ``clk_div2``
flops, a lockup latch, ``clk_dsp`` flops and a lockup latch into chain ``j`` mod 4 of partition ``j`` div
4, and leaves it through a fourth lockup latch and a port buffer to ``scan_out[j]``. Every partition chain
is used once. The 128 lockup latches are DLLx1, and each chain holds 153 to 156 top flops (4,960 in all).

Chains are stitched in placement order by the project's own script, because the flow's scan insertion
cannot replace flops on ASAP7. The divider register, whose branch leaves the trunk about 470 ps (SS) before
the rest of ``clk_dsp``, is never at either end of a ``clk_dsp`` segment, so that no lockup latch lies next
to it (design review CR-20). The ASAP7 scan flop has only an inverted output, so the chains invert.
Shift runs at 100 MHz with every flop on the ``clk_dsp`` pin and the divider bypassed.

10 Verification
===============

The specification (this document and the interface specification) and a bit-exact reference model in
SystemVerilog come before the RTL. The model computes ``P``, ``R``, the metric, runs, ``det_pos``, the
window contents and the fine search with its result word. Each level has a self-checking testbench,
written from the specification by someone other than the RTL's author. The stimulus builds frames with
Zadoff-Chu training sequences quantized to 8 bits, random data, a 2x2 mixing matrix with optional swap and
conjugation, noise and a random offset per subcarrier. Each reset is tested alone, in mid-traffic, with an
access in the first cycle after it ends. The design review table names the run that covers each of its
cases.

The runs and their results at commit 7f07dfd are listed below. The sign-off command takes at most twelve
runs a level, so a run can name several tests, which then run in turn.

=====================  ========================================================================  ==========
Testbench              Runs (``+test=``)                                                         Result
=====================  ========================================================================  ==========
``acq_part_tb``        detect, thresholds, gaps, enable, reset, highthresh, boundary, zeros,     12 pass
                       plateau, replace, sameword and saturate, edgerun
``acq_top_tb``         workload, swapconj, thresholds, gaps, simultaneous, backpressure, apb,    12 pass
                       rst_dsp, presetn, rearm, coarse and edgerun, reset_port
=====================  ========================================================================  ==========

The sign-off command's bench check passes on the partition. The workload run feeds all eight subcarriers
in every cycle and gives the activity for power. The figures that the top runs print are listed below.

=====================================  ====================  ==========
Figure                                 Specification         Measured
=====================================  ====================  ==========
``FIGURE symbols_per_cycle``           at least 64           64
``FIGURE detect_latency_cycles``       at most 20            20
``FIGURE fine_search_cycles``          at most 1,099         1,072
=====================================  ====================  ==========

The project's own scripts are to cover a scan shift simulation through every chain, a four-state Icarus
simulation in which no control output is unknown after reset, and flat timing of the whole hierarchy in
OpenSTA on each level's final netlist and SPEF. They also cover the targets that the sign-off command does
not measure: skew and insertion delay across levels, utilization, channels, keep-out, hold-fix shares by
class, the Vt mix and the sum of the two levels' IR drops. A CI check holds the placed design and the
flow's settings to the floorplan and scan targets. The top's floorplan check passes on the placed top and
fails on each of three planted faults. Utilization and the partition's hold-fix shares are measured (R3,
R5). The four-state simulation passes at both levels (``make four-state``), and the scan shift
simulation passes through the four chains of the routed partition and the 32 chains of the routed top
(``make scan-shift``, ``make scan-shift-top``). Coverage is 100% of lines and branches in the
partition and 100% of lines and 99.5% of branches at the top. On R36, flat timing meets setup and hold in
both modes and holds ``scan_en`` inside the partitions' window (``make flat-timing``), and the top's
utilization, channel, keep-out, SLVT and hold-fix targets pass (``make targets``); the skew and
insertion targets across levels are missed (``clk_dsp`` insertion 614.2 ps, skew over 100 ps in each
domain), as listed in the README and the sign-off pending rows.

11 Flow
=======

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage, each saving a database, run by
make with stamps computed from the content of the inputs. The stages are synthesis, floorplan, power grid,
placement, scan, clock tree, global route, detailed route, ECO, final and views. The partition is built
first, and its LEF and its Liberty for each corner, each written in a session of its own, are used by the
top. Thread counts are fixed, so runs repeat exactly. Flops and clock buffers are LVT, and SLVT is used
only where a path needs it, at most 35% of the cells of each level.

The top's route is followed by a post-route ECO, one mode and corner a session, which discards a
session that makes its own figures worse and none better; a move of late falling-edge clock sinks to an
earlier leaf of their tree (section 5); a repeater on each leaf net with a clock pin over 50 ps of
slew at TT (section 5); a last FF hold session; a slew stage for the nets still over the limit, which
routes a long net across a partition on M7; and, after every other routed stage, a route repair of what
the last one left, which closes the side of an obstruction that a violation faces up to the next track
for its route. At the top, hold is repaired in one session per corner.

The partition is built to GDS and passes a whole sign-off run (R8, and again up to R34). The top is built
to GDS and passes a whole sign-off run (R27 on the RTL before the mends,
``runs/r17_top_over_macro_route.rst``; R33 on the RTL before 01a2834, ``runs/r20_relayout_after_mends.rst``;
R36 on the current RTL, ``runs/r21_plateau_hold.rst``). ``make signoff``
rebuilds both levels from a clean checkout, signs both off and runs the own checks; in R28 it gave the
same netlists and stage reports as those runs and ``SIGNOFF PASS`` at both levels
(``runs/r18_make_signoff.rst``).

12 RTL freeze
=============

RTL is frozen at commit c8e4b72. Every later change to ``rtl/`` needs a reason from a report, a review or a
failing test. The figures at freeze are listed below. Cell counts are those of the
synthesized netlists of the flow at freeze, after the array mapping of commit 8b77620.

=============================  =========================================  ==========================================
Item                           ``acq_part``                               ``acq_top``
=============================  =========================================  ==========================================
Synthesized cells              27,566 (5,982 flops)                       31,616 (4,960 flops)
Synthesized area               4,237 um²                                  4,112 um²
Die                            52.974 x 185.220 um                        459.918 x 249.210 um
Core                           50.814 x 183.060 um (inset 1.08 um)        457.758 x 247.050 um (inset 1.08 um)
=============================  =========================================  ==========================================

Coverage joins the CI runs from freeze on. The locked limits hold no outline, so the outline is stated
here.

13 Departures from the first plan
=================================

The build departs from the first version of this plan in the points listed below.

================================  ==============================  ==============================================
Item                              First plan                      As built
================================  ==============================  ==============================================
``METRIC_POS``                    2 (coarse resolution 4)         4 (coarse resolution 2), nearest the
                                                                  estimate at first synthesis (R1)
Partition outline                 46 x 161 um                     52.974 x 185.22 um (R3)
Die                               403 x 221 um                    459.918 x 253.800 um (249.210 um at
                                                                  RTL freeze, band widened in R15)
Top own cells                     17,000 cells, 2,700 um²         31,616 cells, 4,112 um² at RTL freeze
``clk_div2`` source               divider register output         ICG opened by the divider register, then the
                                                                  bypass mux
Capture bus at the top            separate top register           no register, ``cap_data`` straight to the SRAM
Detection latency                 16 cycles                       19 or 20 cycles (section 2.3)
Run limit                         64 symbols (16 positions)       64 symbols (32 positions)
Read mux                          one 4:1 mux a side              a chain of AND-OR stages a side, one at each
                                                                  SRAM (R9)
Read and word registers           placed by the placer            fixed above the keep-out (R9)
================================  ==============================  ==============================================
