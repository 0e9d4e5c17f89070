.. ============================================================================
.. design_review.rst  Design review findings and their coverage
.. ============================================================================

=========================
Tuxford-ACQ design review
=========================

1 Findings
==========

The plan was reviewed by reading it against the requirements in three directions (ordinary operation,
then limits, errors and mode changes, then the budgets), and every case below was shown to fail, was fixed
in the design or interface specification, and is listed with the test or run that covers it. Testbench
results are those of commit 55d73c0, and flow figures name their run in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Window ``k`` re-arms in cycle R while the last training symbol of a new frame entered at R-4. The
       detection arrives near R+10 and freezes 12 new and 52 old words, so the search returns a wrong
       result marked valid.
     - high
     - A detection freezes a window only with at least the 64th word written since its release (interface
       specification, section 6.1).
     - ``acq_top_tb +test=rearm``
     - pass
   * - DR-2
     - With a 68 um strip the SRAM bottoms lay at y = 19.2 um, below the top of the keep-out. SRAMs 3
       and 4 reached into it and their pins faced its routing blockage.
     - high
     - SRAMs placed by coordinate, 0 to 3 facing west from x = 4 um and 4 to 7 mirrored, SRAMs 3 and 4
       1.871 um clear of the keep-out, die 459.918 um wide (design specification, section 6.3).
     - Top floorplan check on the placed top (keep-out, macro orientation, pin sides), seen to fail on
       three planted faults, and ``make targets LEVEL=acq_top`` on the routed top. R11 found 348 signal
       wire shapes in the keep-out left by the detailed router with its violations; on R27's final top it
       finds 0 cells, 0 macros and 0 signal, special or pin shapes inside, and on R33's the same
     - pass (R27, R33)
   * - DR-3
     - Column driver ``k`` is the last shared tree cell. At FF the SRAM clock leads the port registers
       by only 33 ps, and the capture-bus hold slack is about -7.5 ps before any delay cell. Padding the
       2,048 bits at the top would cost about 149 um² and bring the top to 9.7% of its 10% on the
       planned 2,700 um² (about 5.1% of the built top).
     - medium-high
     - Hold requirement on the partition's capture ports in its functional SDC, derived from the top's
       clock plan, so any delay cells land in the partition. Offset stated at SS and FF (design
       specification, section 8).
     - Flat hold timing of the capture bus in both modes (``make flat-timing``, R11): +68.2 ps at FF and
       +152.2 ps at SS, an estimate on the SRAM's typical-only view. The hold-fix report by class
       (``make targets``) finds no hold cell on the capture bus at either level (R8, R11)
     - pass
   * - DR-4
     - ``presetn`` falls mid-search and resets every reference register at one ``pclk`` edge, while the
       correlator's copy of the enable reads high for up to 4 ns more. The multipliers take bits that
       change asynchronously.
     - high
     - The reference registers have no reset, and ``presetn`` clears only control, status and handshake
       state (interface specification, section 3).
     - ``acq_top_tb +test=presetn``
     - pass
   * - DR-5
     - ``rst_dsp_n`` clears the result request and the held result after the ``pclk`` side has sampled
       the request, and the APB registers receive zeros or a mix of two results.
     - medium
     - The held result has no reset, the handshake is four-phase, and a reset clears only its own side's
       state (interface specification, section 8.3).
     - ``acq_top_tb +test=rst_dsp``
     - pass
   * - DR-6
     - At threshold 0 every position passes, and at 4 a random position passes with a probability of
       about 0.37. The run never ends, so there is no detection, or a wrapped counter gives one at an
       arbitrary centre.
     - medium
     - A run of more than 64 symbols (32 positions at ``METRIC_POS`` = 4) is discarded, and the usable
       threshold range is stated (interface specification, sections 4.3 and 4.4).
     - ``acq_part_tb +test=thresholds`` (0, 1 and 255, with and without header), ``acq_top_tb
       +test=thresholds``
     - pass
   * - DR-7
     - ``det_pos`` was counted from the word on ``cap_data`` in the detection cycle, which a gap cycle does
       not have. One word of disagreement moves the coarse position by 8 symbols and the search misses
       the header.
     - medium
     - ``det_valid`` only with ``cap_valid``, ``det_pos`` counted from the first symbol of that word, and
       ``D_s`` fixed at 12 (interface specification, sections 4.1 and 4.3).
     - ``acq_part_tb +test=gaps``, ``acq_top_tb +test=gaps``
     - pass
   * - DR-8
     - An offset spans up to 9 words. Re-reading them for each offset adds 144 cycles and gives 1,168
       against the limit of 1,099.
     - medium
     - Reads overlap the position cycles, with the current and next word held and the next offset's first
       word fetched ahead (design specification, section 3.3).
     - ``FIGURE fine_search_cycles`` of every ``acq_top_tb`` run, at most 1,099 (1,072 in
       ``+test=workload``)
     - pass
   * - DR-9
     - The partition outline of 44.3 x 155 um gave 59% with taps and 62.6% with a 1 um core inset, and
       the top came to 50.2% instead of 52%.
     - low
     - Both outlines derived from the first synthesis by the utilization definitions. Partition 52.974 x
       185.22 um with a 1.08 um inset (58.1% with every allowance), die 459.918 x 249.210 um (52.0%
       expected) (design specification, sections 6.1 and 6.2).
     - ``make targets`` at both levels after routing: partition 56.19% (R8); top 52.17% in R11, which
       missed 52% by 0.17 points after the tree, delay pads and hold cells, and 49.74% in R27, after the
       band under the SRAMs was widened (R15); 49.88% in R33
     - pass (R27, R33)
   * - DR-10
     - A window freezes while the block is enabled. Software disables the block, writes new references
       and enables it again, and the old window is searched against the new references and reported as
       valid.
     - high
     - While the synchronized enable is low every window is released and a running search is abandoned,
       and each window counts 64 new words after the enable (interface specification, section 7.4).
     - ``acq_top_tb +test=presetn``
     - pass
   * - DR-11
     - The top's IR-drop run sees the partitions without current, so the top grid above them carries none
       of their load and the top's drop is understated.
     - medium
     - Each ``acq_part`` instance is loaded with its own SS workload power in the top's IR analysis, and
       the run fails on zero current (design specification, section 7).
     - The top's whole sign-off run: 3.72% on VDD and 2.88% on VSS in R11 against the top's 1.2%, worst
       at the keep-out's east edge; 1.113% and 0.819% in R27, with M5 straps every 5.4 um, and 1.113% and 0.750% in R33. The run's
       notes state that each ``acq_part`` counts with the 20.49 mW of its own run
     - pass (R27, R33)
   * - DR-12
     - With a fixed search order, low subcarriers that freeze again within one search keep winning, and a
       high subcarrier's window can wait without bound.
     - medium
     - Round-robin order from the subcarrier after the last one searched (interface specification,
       section 6.2).
     - ``acq_top_tb +test=simultaneous``
     - pass
   * - DR-13
     - The coarse position was counted inside the partition from the enable, which the user's own stream
       does not show, so the controller could not place the header.
     - medium
     - COARSE counts the valid ``rx<k>`` symbols up to the word in the cycle in which ``res_valid`` rises
       (interface specification, section 7.3).
     - ``acq_top_tb +test=coarse``
     - pass
   * - DR-14
     - Software reads ``RES0`` to ``RES4`` in five transfers, and a result that lands in between gives a
       matrix made of two results.
     - medium
     - Reading ``RES0`` copies ``RES1`` to ``RES4`` into a shadow that later reads return (interface
       specification, section 8.3).
     - ``acq_top_tb +test=apb``
     - pass
   * - DR-15
     - At a high threshold a one-position run at ``S`` = 4 is decided 10 cycles after symbol ``c`` + 67
       enters. The word then on ``cap_data`` had entered two cycles before that symbol, so the window
       froze before symbol ``c`` + 70, the last one the search needs, was written.
     - high
     - ``det_valid`` waits for the first word whose first symbol ``W`` satisfies ``W`` - ``c`` >= 63
       (interface specification, section 4.3).
     - ``acq_part_tb +test=highthresh`` and ``+test=gaps``, ``acq_top_tb +test=gaps``
     - pass

Every case passes its test. DR-2, DR-9 and DR-11 failed on R11's routed top and pass on R27's; DR-2 and DR-9
are shown again on R33's, and DR-11 by its whole sign-off run.

2 Changes since the review
==========================

The changes below alter the reviewed plan. They were reviewed in the same way as the plan, by reading
them against the requirements and the plan and working concrete cases through them, without a part in
making them. The findings are listed in section 3.

=====  =====================================================  ==================================================
No.    Change                                                 Reason
=====  =====================================================  ==================================================
C1     ``METRIC_POS`` 4 (step of 2 symbols)                   first synthesis: 27,550 cells, nearest the
                                                              specification's 25,000 (R1)
C2     ``clk_div2`` from a clock gate and the bypass mux      edges exactly on ``clk_dsp`` edges in zero-delay
                                                              simulation
C3     4:1 read mux as a chain of AND-OR stages               one read bus over each SRAM instead of up to four
                                                              (R9)
C4     Read and word registers fixed above the keep-out       placer put them in the east band (R9)
C5     Top hold repaired one corner a session                 mixed corners gave false ``clk_div2`` hold misses
                                                              at FF (R10)
C6     8 um routing corridors between the keep-out and        band nets that cross the keep-out climbed 1.9 um
       SRAMs 3 and 4, logic columns 17.3 um                   gaps, 5,713 overflow (R11)
C7     Scan exit latches on the top branch, scan pins         the exit latches missed the port skew window and
       under their partitions                                 ``scan_out[13]`` missed output setup (R11)
C8     Core straps down to the SRAM bottom edge               band rows under the SRAMs were fed along their
                                                              rails, 3.7% drop (R11)
=====  =====================================================  ==================================================

3 Review of the changes
=======================

The review found the cases below. Each is listed with the fix that followed or the reason there is none.
Figures on SRAM paths rest on the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Status
   * - CR-1
     - C1 was chosen by comparing synthesized counts with the specification's estimate, which is an
       as-placed figure. As placed, 2 positions a cycle gave about 26,000 cells (R2) and 4 gave 32,659
       (R8), so 2 is nearer, and the block as built holds about 299,000 placed cells against 217,000.
     - medium
     - None in this release. The RTL is frozen at 4 positions a cycle, and the outline, die and every
       routed figure rest on it. The as-placed comparison is stated in the design specification,
       section 6.1.
     - open
   * - CR-2
     - With C2 and C4, the read register and the word register that captures it stand side by side, so
       the data path is about 40 ps. The tree stage balanced the mean of all ``clk_div2`` leaves against
       the read register, and after routing the word registers' clock was 110 ps late at FF. All 256
       bits missed hold in R11 (-150.3 ps at SS, -84.3 ps at FF).
     - high
     - The divider branch is now padded against the mean arrival at the word registers that capture
       the read register, and hold is repaired after global route in each mode and corner and again
       by the post-route ECO. In R16 sign-off met functional hold at SS, TT and FF, and the flat run
       gave the capture bus +69.2 ps at FF (an estimate on the SRAM's typical-only view).
     - closed for the capture bus by R16; shift-mode hold elsewhere is open
   * - CR-3
     - C3 puts up to five gates in series. In R11 the path from SRAM 0 to the read register missed
       setup by 170.6 ps at SS through unbuffered AO21x1 stages with slews up to 528 ps.
     - medium
     - Setup and slew are repaired after global route. The select path ``rd_sub_q`` to ``rd_data``
       missed by 415.4 ps at SS on R14's global route, through the select's fanout of 2,048 and the
       chain. It has two ``clk_dsp`` cycles by the read sequence, and now carries a multicycle path of 2,
       proved on the RTL (plan, section 3.3). The SRAM read to the read register stays single-cycle.
       In R16 sign-off no read register endpoint missed setup.
     - closed by R16 for the read chain; the top's one setup miss (-6.3 ps) is elsewhere
   * - CR-4
     - C5's FF session guards setup at FF only. In R10 SS setup fell from +1.0 ps to -4.6 ps in it.
     - low
     - None yet. Sign-off times setup at SS on the final database.
     - open
   * - CR-5
     - With C6 the top floorplan check still passed with its planted fault, which moved SRAM 3 by 3 um,
       and nothing held the corridor width.
     - medium
     - The check now holds SRAMs 3 and 4 at least 8 um from the keep-out, and the planted fault
       (``sram_into_corridor``) fails it.
     - pass
   * - CR-6
     - C6 reserved no room: the placer filled the corridors to 52%, and about 590 and 620 nets climb
       them against about 505 and 526 vertical tracks.
     - medium
     - Soft placement blockages first. Legalization still left about 90 cells in each corridor, and
       719 of R16's 792 router violations lay in the corridors and the 4 um above the keep-out, where
       every corridor net turns. The rows are now cut out of both corridors and a 4 um turning zone
       above the keep-out (R19, commit ebdb5f7), and the detailed route ends with one violation. The
       width is still not derived from the crossing count.
     - closed for the detailed route by R19
   * - CR-7
     - The exit latches were already on column branches in R11, and the sign-off port check measures
       them against the mean of the top's own ``clk_dsp`` registers. Padding them to the partition
       flops would repeat the miss, and the latch at partition 3's corner needs 356.8 ps to reach
       ``scan_out[13]`` at x = 36 um.
     - medium
     - The exit latches took the top branch, and the scan pins of each partition's chains stand on the
       south edge under that partition. On the top branch the latches came 150 to 190 ps late and the
       port skew was 194 ps (R16). Each now takes its own partition's column capture branch, padded to
       the top branch's arrival, and the port skew is 134 ps, with ``lockup_24_157`` at 639 ps against
       a mean of 504 ps (R19); the ``scan_out`` ports meet setup.
     - open (port skew 134 ps against 50)
   * - CR-8
     - C8 first removed the SRAM grid's halo above the macro too, which put supply stubs under 25
       partition pins.
     - low
     - The halo above the macro is kept. Only the bottom edge is open to the core straps.
     - pass (grid as built)
   * - CR-9
     - The design specification did not describe C6 to C8, and its SRAM coordinates were stale.
     - low
     - Design specification, sections 5 and 6.3, updated with the figures of the floorplan derivation.
     - pass
   * - CR-10
     - The partition's FF timing view is optimistic for hold on inputs from top registers. On R16 it gave
       +32.0 ps from ``cfg_thresh[4]_reg`` into ``u_part0``, where the flat run through the partition's
       netlist and SPEF gave -12.2 ps; sign-off, which times the view, passed the 7 flat misses.
     - medium
     - The ECO's FF sessions held the partitions' clock pins to a hold uncertainty of 55 ps in place
       of 10 ps (R19 to R25), and hold them to 20 ps from R26 on, on the views with wires. On R24's
       sign-off outputs the 20 worst such paths read 8 to 48 ps better on the view than flat, and the
       clock path inside the partition 80 to 84 ps on the view against 128 to 143 ps flat. The cause is ``flow/abstract.tcl``: it extracted the routed partition but never read
       the SPEF back, so every view was written with no wire on any net (32,932 drivers unannotated).
       A view written with the SPEF read back came within -6.8 to +8.5 ps of flat on those paths, and
       its SS clock-tree insertion is 163.6 to 190.6 ps (121.7 to 133.6 ps before). The flow now reads
       the SPEF back. R26, the first top run on those views, meets hold in sign-off and in the flat run
       (FF +3.0 ps), and the 15 flat setup misses out of ``u_part5`` in R25 pass.
     - closed by R26
   * - CR-11
     - The ECO's SS session repairs slew and setup on estimated parasitics for the nets that it changes.
       In R19 it took setup from -110.5 to -245.6 ps (the read chains from SRAM 7) and slew misses from
       205 to 242, and cloned the ``pclk`` clock mux, whose clone then drove 130 fF with a 1.26 ns slew.
     - high
     - R20: the clock network is dont-touch in the global route stage and in every ECO session
       (1,078 cells and 729 nets); setup is repaired after global route, and a fifth ECO session
       repairs again on the extraction of the routed repairs. In R20 the second session still took
       setup from -98.6 to -289.6 ps, and the fifth brought it back to -97.9 ps; no clock cell was
       cloned. The rest of the loss is CR-12.
     - clock network closed (R20); setup open
   * - CR-12
     - The design specification puts the read mux's last stage, where the west and east read buses
       meet, in the space above the keep-out; the flow fixes only the read registers there. In R20 the
       placer put 42 of the 256 joining gates below that space, 27 at the east end of the west band
       under SRAM 3, so their east bus crosses above the keep-out and back down: the worst setup paths
       (up to 42.7 fF on one buffer, 111 ps of wire delay).
     - high
     - R22: each joining gate is fixed, before global placement, in the free row beside its read
       register. Moving them after routing (a trial on R20's ECO database) had left the route of the
       space above the keep-out with about 3,000 violations, and was not landed. In R22 the read
       chains from SRAM 7 meet setup at sign-off (worst path now in ``u_fine.u_select``, -27.4 ps).
     - fixed (R22)
   * - CR-13
     - Both modes hold ``scan_en`` by case analysis, and repair_design passes over constant nets, so
       after placement no stage repaired the slew of its fanout, and the ECO could not lower the slew
       misses (R19: 205 before its SS session, 242 after).
     - medium
     - R20: the global route stage and the ECO repair and count ``scan_en``'s nets with the case
       lifted (320 slew misses found at global route, 576 buffers).
     - fixed in the flow; sign-off figure in R20's record
   * - CR-14
     - The centre of the ``clk_dsp`` tree lies above the keep-out, which blocks M1 to M7, and the side
       branches' buffers lie in the band on either side of it. The east side net's Steiner tree ran
       through the keep-out, the tree builder's net repair set its two buffers on that line (one at the
       west band's east end), and the router took the branch up the corridor, over the keep-out and
       down again: 225 um of wire and 160 ps at SS against 92 ps estimated at the tree stage. SRAMs 4
       to 7 were clocked up to 68 ps after the read register rather than 60 ps before the partition
       flops (R21, the worst setup path).
     - high
     - R22: a buffer at the head of each corridor, 5 um above the keep-out, between the centre and each
       side buffer, so that every leg of the branch has a path clear of the keep-out. In R22 SRAM 7 is
       clocked at 440.7 ps and its read register at 444.2 ps (extraction before the SS ECO).
     - fixed (R22)
   * - CR-15
     - The tree builder's clusters left sinks far from their leaf buffer: in R21 a ``clk_div2`` flop in
       the west band hung on a leaf 81 um away in the east band, across the keep-out (147.5 ps of clock
       slew at TT against 60). Separately, the clock muxes' shared select inverter (INVx1, from
       ``scan_mode``) stood beside the clock gate, 26 and 90 um from the two muxes, with 0.54 ns of
       slew at SS. Both modes hold ``scan_mode`` constant, so no repair reaches that net, and the
       clock network is dont-touch from global route on.
     - medium
     - R22: after the tree builder, a sink more than 40 um from its leaf moves to the nearest leaf of
       the same tree if that one is less than half as far (31 moved); the select inverter is sized to
       INVx4 and set between the muxes before the tree is built. In R22 neither the select inputs nor
       the stray flop are among the misses, but the ``pclk`` mux was cloned again (651.6 ps of clock
       slew on 77 pins). The clone is made by the tree builder itself, which clones any clock gate
       that is not fixed when its sinks lie in groups a long wire apart, and moves the gate to the
       middle of its sinks. R23: the ``pclk`` mux is fixed where the placer put it before the tree is
       built, and the clock network is dont-touch from the tree stage's setup repair on. R23's sign-off
       has no clone, no ``pclk`` clock slew and no miss on the select inputs; one ``clk_div2`` leaf
       (``clknet_leaf_84_clk_div2``) reaches across SRAM 4 and gives 119.9 ps of clock slew at TT on
       6 sinks.
     - closed for the clone and the select inverter by R23; open for the ``clk_div2`` leaf
   * - CR-16
     - The top's repairs before the detailed route worked on estimates that were short on signal wires:
       on R23 the extraction gave signal nets of 5 fF and more 21 to 27% more wire delay than the
       global-route estimate, and setup went from +31.7 ps estimated to -45.0 ps extracted (R21:
       +31.8 to -98.6 ps).
     - high
     - R24: the top's estimates scale signal wire capacitance by 1.2 (``signal_cap_scale``); on R23's
       global route the scaled estimate reads -43.3 ps. ``make rc-correlation`` gives the figures. R24's
       extraction after the detailed route and its first ECO session reads -3.5 ps on one endpoint,
       and its sign-off meets setup (+22.7 ps) and hold (+3.6 ps).
     - closed by R24 for sign-off's timing; the flat run still misses by 0.2 ps on a path out of
       ``u_part5``
   * - CR-17
     - On a routed database ``repair_design`` has no parasitics for the nets that it makes (EST-0027,
       wire load models with no wire) and sizes their buffers for short nets. In R23 the ECO's second
       session put a BUFx2 on a 46 fF net round the keep-out (setup -45.0 to -219.6 ps after its route),
       and R23's worst slew misses at sign-off hang on such buffers across SRAM 4.
     - medium
     - R25: the post-route ECO repairs slew with no margin, so only the nets that the extraction finds
       over the limit, and a sixth session repeats the functional SS repair. The second session found 8
       nets (R24: 156 on the 20% margin) and took setup from -17.1 to +16.2 ps; the fifth took the last
       3 slew pins to 0. Sign-off's electrical check passes on R25.
     - closed by R25
   * - CR-18
     - An ECO route that stops with DRT-1231 and is started again can stall: in R25 the first session's
       second attempt stood at 222 violations through nine rounds. The next session's route cleared
       them, but after the last routed session nothing would.
     - medium
     - A route repair stage after the ECO reroutes the nets named in the last routed session's report
       from their guides (``flow/route_repair_top.tcl``). Tried on the first session's output, it took
       the 222 violations on 175 nets to 0; in R25 it found none to repair.
     - fixed (R25), not yet exercised in a run that needed it
   * - CR-19
     - The tree stage moved only sinks more than two cluster diameters (40 um) from their leaf buffer,
       and only to a leaf less than half as far. In R25 seven ``clk_div2`` sinks 38 to 44 um from their
       leaf buffers had 85 to 125 ps of clock slew at TT against 60, sign-off's only open check.
     - high
     - A sink more than one diameter from its leaf buffer now moves to a leaf of its tree within one
       diameter, or else gets a leaf buffer of its own beside it, driven from the old leaf buffer's
       input net. R26's tree stage moved 101 sinks and added 13 such buffers, and its worst clock slew
       at sign-off is 42.9 ps at TT.
     - closed by R26
   * - CR-20
     - The top's scan stitching put a lockup latch in front of the divider register, whose clk_dsp
       branch leaves the trunk about 470 ps (SS) before the rest of the domain. The latch, clocked on
       ``clk_div2`` and open from its falling edge, leaves the register's SI pin 500 ps less that
       difference. Sign-off times SI pins in the functional mode too, so in R26's first start, where
       chain 12's ``clk_dsp`` segment began with the register, the flow's functional SS timing read
       -124.6 ps at global route and -136.5 ps after the detailed route, which the ECO could not repair.
     - high
     - The register never opens or closes a ``clk_dsp`` segment: at either end it moves one scan unit
       inwards, so that a flop of the main ``clk_dsp`` branch lies on each side of it
       (``flow/scan_stitch_top.tcl``). R26 was started again from its placement with this rule, and
       its functional setup at global route was +30.8 ps.
     - closed by R26
   * - CR-21
     - The ECO's last functional SS sessions still size the buffers of their slew repair for no wire
       (CR-17). In R26 the fifth and sixth sessions each put two BUFx2 at the ends of a 187 um net from
       ``rx5_valid``, which left the long wire between them: setup went from +9.8 to -79.4 ps, and
       sign-off found -67.3 ps there and 4 slew pins over the limit at SS, among them three loads
       50 um from a BUFx2 that drives six.
     - high
     - A stage after the route repair (``flow/eco_slew_top.tcl``) takes the nets that the extraction
       still finds over the limit. A buffer-driven net with one load more than 60 um away gets a BUFx4
       at its midpoint; any other gets a driver of about twice the drive. Only those cells move, and
       their nets are routed again. In R26 the upsizing cleared three of the four pins, but the long
       net's midpoint lies over ``u_part4``, so its buffer was legalized beside the driver; setup stayed
       at -79.0 ps and one slew pin at 0.394 ns. Two changes followed. An ECO session that leaves a figure
       of its own mode and corner worse and none better now writes its input unchanged, which would have
       discarded R26's fifth and sixth sessions. And a net whose midpoint lies over a macro gets the
       stronger driver and route guides written by the stage: up to M7 at the driver, across the macro on
       M7, which the partitions leave free, and along M6 to the load. On R26's route repair database,
       outside make, the stage routed the 187 um net on M7 with 0 violations and read setup +14.2 ps
       and no slew pin (from -79.4 ps and 4 pins). R27 ran from the ECO on R26's route with both
       changes: the fifth and sixth sessions were discarded (+9.8 to -42.0 ps each), the slew stage
       routed the crossing net, now behind ``wire11748``, as 187.1 um of M7, and sign-off meets setup
       (+9.95 ps) with no slew pin over the limit (``runs/r17_top_over_macro_route.rst``).
     - closed by R27
   * - CR-22
     - The port budgets of the top's constraints take as reference the register nearest the mean
       clock arrival, and the ECO sessions read the constraints before any parasitics. In R34's first
       ECO the functional ``clk_dsp`` reference fell on the entry latch ``lockup_17_157``, whose rising
       edge arrives about 80 ps before the mean once the wires are read: the sessions read -30.5 ps at
       the output ``res_phase``, which no repair could mend, and missed an input path into
       ``u_capture.rx_tap_q[7]_reg`` that reads -45.4 ps with the reference chosen after the SPEF.
     - high
     - The ECO, clock-sink and slew sessions read the constraints once, after the first extraction
       (ebc92fa). The tree, global route and hold sessions still read them before their estimates.
     - closed by R34: its sign-off's slack check passes in every mode and corner (setup +13.61 ps at SS)
   * - CR-23
     - The tree builder gives each sink the nearest leaf whatever its active edge, and a falling edge
       reaches a ``pclk`` or ``clk_div2`` leaf 40 to 57 ps after the rising one. On R34's routed top
       the ``pclk`` lockup latch ``lockup_6_46`` hung on a late leaf and stood 46 ps past every other
       ``pclk`` sink, which made the ``pclk`` skew 164.8 ps in a flat session on the routed database.
     - medium
     - A stage after the ECO moves such a sink to an earlier leaf of its tree within 20 um
       (``flow/clock_sinks_top.tcl``, 298e8b7). The ``clk_div2`` lockup latches at the east end have no
       earlier leaf within 20 um and stay.
     - closed by R34: flat ``pclk`` skew 118.2 ps (R27 159.7 ps)
   * - CR-24
     - R34's route keeps one M3 spacing violation at (242.36, 25.01) between ``net11032`` and the
       keep-out's obstruction. The net runs from ``load_slew11032`` east of the keep-out to twelve loads
       west of it, round the keep-out's top edge, and the router puts a via on the first M2 track above
       that edge, whose M3 enclosure ends 15 nm from the obstruction. The floorplan reaches the
       obstruction out to the next M3 track at the west and east edges, but its north edge lies between
       tracks. The detailed route, the ECO routes, the route repair and the slew stage all kept the
       violation, and sign-off's routing check fails on it.
     - high
     - The route repair reaches the side of an obstruction that a violation faces out to the next
       track, on every layer of the obstruction, for its own route (f0b6e14); a strip over the 15 nm
       gap on M3 alone left the via in place as a short. The floorplan's north edge itself is not
       moved, since that would change every stage of the layout.
     - closed by R36: its sign-off's routing check passes with 0 violations
   * - CR-25
     - The tree stage sets each column's exit branch buffer beside the column driver. In R34 the placer
       put ``u_part4``'s four exit latches at x = 231 to 235 um, 55 to 58 um from ``clk_exit4_buffer``
       at x = 289 um, and the router took that net down over SRAM 4 and back: their clock-pin slew at
       TT reaches 78.0 ps against sign-off's 60 ps. The fifth pin over the limit,
       ``u_reset.u_pclk_sync.sync_q[0]_reg`` (70.6 ps), lies 94 um from ``max_length8440``, the buffer
       that drives its ``pclk`` leaf net.
     - high
     - A stage after the clock-sink moves (``make clock-slew``, ``flow/clock_slew_top.tcl``, f0b6e14)
       gives each leaf net with a register clock pin over 50 ps at TT a repeater midway to those pins.
       The tree stage still sets the exit buffers beside the column driver; placing each beside its
       latches is a change to the tree stage and a run of the top from it.
     - closed by R36: its sign-off's clock-pin slew at TT is 44.5 ps at most (0 of 5,088 pins over
       60 ps), with the ``clk_dsp`` port skew 38.8 ps at SS against 50
   * - CR-26
     - The clock-slew stage stopped on any partition or SRAM clock pin over its 50 ps target. Clean
       builds of 777b391 on two other machines read ``u_part4/clk_dsp`` at 50.12 ps at TT there (the
       limit is 60 ps), so ``make signoff`` stopped before the top's sign-off. On this machine the clean
       build R37 rebuilt R34's top up to the clock-sink database with the same figures, and that
       database reads 43.13 ps at the same pin; the cause of the other builds' figure is not known here.
     - high
     - The stage gives such a pin the smallest stronger size of its driver that brings it under the
       target on the net's extracted wire, or the strongest, legalizes and reroutes, lists every pin
       still over the target, and stops only on a macro pin over 60 ps (00f48c7). A repeater there would
       delay the whole partition or SRAM.
     - open: R37's top, built from a clean clone, signs off, and so does R38's, a trial in which the
       branch swapped two partition drivers at a 40 ps target; the other machines' 50.12 ps is not
       explained, and their builds have not been run again

Two further points came up. Capture flops are assigned to a column branch by where they are placed, so
some columns clock none and others clock flops of several subcarriers. The partition view's clock-tree
insertion (121.7 to 133.6 ps at SS) lies about 60 ps below the in-context tree, so the SRAM clock leads
the partition port registers by 113 to 138 ps in the flat run rather than 60 ps. The view had no wires
(CR-10); written with them, its SS insertion is 163.6 to 190.6 ps.

4 Defects found after the freeze
================================

The cases below were found on the frozen RTL and its hand-off and were shown to fail. Each changed the RTL,
constraints or flow, so both levels are laid out anew and signed off again.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AF-1
     - One header on all eight subcarriers in the same cycles, thresholds 128, ``res_ready`` always
       high. The eighth window waits for its own search and the seven before it, about 137,350 symbols,
       and the 17-bit COARSE, which counted symbols, wrapped, so the result placed the header 131,072
       symbols late.
     - high
     - COARSE counts words after the newest stored word. The symbols from the coarse centre to that word
       are NEWEST + 63, so the header lies 8 x COARSE + NEWEST + 63 - FINE symbols back and the count
       wraps after 2^20 symbols (interface specification, section 7.3).
     - ``acq_top_tb +test=simultaneous`` and the COARSE check of every top run
   * - AF-2
     - A result offered on the port when ``rst_dsp_n`` falls. The ``clk_div2`` reset came three stages
       after the ``clk_dsp`` one, so ``res_valid`` fell at edge 8 or 9, a result transferred at edges 5
       and 7, and after a pulse of two or three edges a result could be accepted that never landed.
     - high
     - The ``clk_div2`` reset is also asserted from the ``clk_dsp`` synchronizer, from the first
       ``clk_div2`` edge at or after the fourth ``clk_dsp`` edge, with the release unchanged. The
       shortest pulse is two ``clk_dsp`` cycles (interface specification, section 3).
     - ``acq_top_tb +test=reset_port``
   * - AF-3
     - Threshold 255 and six words of zero samples. Every position whose later half lies in the stretch
       has ``P`` = ``R`` = 0 and passed as 0 >= 0, so a detection and a result followed at every
       threshold.
     - medium
     - A position with ``R`` = 0 passes only threshold 0 (interface specification, section 4.2). The
       position at the stretch's leading edge, whose later half still holds one or two data symbols,
       can pass at any threshold (section 4.4).
     - ``acq_part_tb +test=zeros``
   * - AF-4
     - A clean header whose position at h - 10 passes alone beside the main run at h - 6 to h + 8. The
       lone position was reported first and the window froze on a centre outside the fine search range
       (7 of 7,600 headers in the partition bench over 100 seeds).
     - high
     - A run bridges one failing position and ends at two in a row, and a longer run replaces a waiting
       detection decided before it is reported (interface specification, section 4.3).
     - ``acq_part_tb +test=plateau``, and the fine-range check of every partition run
   * - AF-5
     - The top's shift constraints held ``scan_en`` at 1, so nothing timed its net to the partitions'
       ``scan_en`` pins against the 0 to 2,000 ps that each partition's shift constraints assume.
     - medium
     - ``scan_en`` is timed as data in the shift mode with 0 to 1 ns at the pin, and the flat run checks
       every partition pin against the partition's window.
     - ``make flat-timing`` (scan_en checks), seen to fail on a planted 1,999 to 1 ps window
   * - AF-6
     - No view of ``acq_top`` was written for chip integration beyond its GDS, netlist and SPEF.
     - medium
     - ``make top-views`` writes the top's LEF abstract and one Liberty view a corner from its final
       database, each corner in a session of its own.
     - the new layout's final database
   * - AF-7
     - THRESH 128, noise 6.84 LSB rms, a position at h - 14 passing alone with h - 12 and h - 10 below
       the threshold, and the main run at h - 8 to h + 6. The lone run was decided and reported before
       the main run ended, the window froze on centre h - 14 outside the fine search, and the main run
       gave a second detection (about one header in 12,500 to 50,000 at 6 to 8 LSB).
     - high
     - A detection is held until the first word with ``W`` - ``c`` >= 104, so every run ending up to 44
       symbols after its centre is decided while it waits, and the longest run gives the one detection
       (interface specification, section 4.3). The latency becomes 19 or 20 cycles.
     - ``acq_part_tb +test=edgerun``, ``acq_top_tb +test=edgerun``, ``acq_part_tb +test=replace``
