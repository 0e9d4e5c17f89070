.. ============================================================================
.. r12_top_clock_paths.rst  Clock branches around the keep-out, joining gates, exit latches
.. ============================================================================

======================================================================================
R22 Clock branches around the keep-out, joining gates fixed, exit latches on their own
======================================================================================

1 Causes taken from R21
=======================

Each cause below was read from R21's sign-off reports and databases (``6_final.odb`` and its SPEF,
``4_1_cts.odb``, ``3_place.odb``) with OpenROAD.

- Setup, clock: the worst path (``u_sram7.u_ram/rd_out[190]`` to ``rd_data[190]_reg``, -97.8 ps)
  launched at 525.5 ps and was captured at 457.2 ps, so SRAM 7 was clocked 68 ps after the read
  register, where the tree stage had planned it about 60 ps before the partition flops. Of that,
  160 ps lay in one stage, ``max_length6093`` to ``clk_east_buffer`` (92 ps on the tree stage's
  estimate). The centre buffer stands above the keep-out and the side buffers in the band; the
  east side net's Steiner tree ran straight through the keep-out, the tree builder's net repair set
  ``wire6094`` at (225.4, 29.2) and ``max_length6093`` at (204.9, 8.1), at the west band's east end,
  and the router took the 160 um to ``clk_east_buffer`` up the west corridor, over the keep-out and
  down the east corridor: 225 um on M4, M6 and M7 (design review CR-14).
- Setup, data: on the same path the joining gate ``_39927_`` stood below the space above the keep-out,
  and the buffer before it drove 35.2 fF (236 ps of slew, 191 ps in the gate) (CR-12).
- Clock slew: ``u_fine.u_mac.product[0][15]_reg`` stood in the west band at (196.0, 15.4) and hung on
  ``clkbuf_leaf_173_clk_div2`` at (277.1, 15.7) in the east band, 81 um away across the keep-out, from
  the tree stage on (CR-15). 72 of 3,682 flops and latches were more than 20 um from their leaf
  buffer, 22 more than 40 um.
- Slew: the clock muxes' shared select inverter ``_55458_`` (INVx1) stood at (203.1, 3.0) beside the
  clock gate, and the muxes at (224.7, 29.4) and (288.2, 28.6) (CR-15).
- Port skew: see section 4.

2 Changes
=========

- ``flow/clock_tree_top.tcl``:

  - a buffer at the head of each corridor, 4 um beside the keep-out and 5 um above it
    (``clk_west_corridor``, ``clk_east_corridor``), between the centre and each side buffer;
  - each column's four scan exit latches on a branch of their own (``clk_exit<k>``), padded like the
    partition, SRAM and capture branches, in place of the capture branch;
  - after the tree builder, a flop, latch or clock gate more than 40 um (two cluster diameters) from
    its leaf buffer moves to the nearest leaf of the same tree if that one is less than half as far;
  - the select inverter is sized to INVx4 (``flow/cts_top.tcl``) and set midway between the muxes
    before the tree is built.

- ``flow/pdn_top.tcl``: each bit's joining gate, the OA21 found through buffers behind the read
  register's load mux, is fixed in the free row beside its read register, after the read registers
  and before global placement. The script stops if a bit has none or more than one.
- ``flow/eco_top.tcl``: after the detailed route, the nets that the router's report names are
  destroyed and routed again from their guides, twice in the last stage (ECO_DRC_PASSES); removed
  after R22 (section 3).

3 Results
=========

R22 ran on commit bb05b38 from the power grid stage (``make LEVEL=acq_top final``, 8 route threads).
Its ECO stage was stopped once in its first session, when the reroute passes ran in every session, and
started again after they were limited to the last stage; every figure below is from the second start.

- Tree stage: 92 delay pads (R21 57), 31 stray sinks moved, the select inverter at (203.1, 2.7) um.
  FF hold before repair at the tree stage had 1,053 violators (R21 217); the hold sessions met it.
- Global route: no overflow; setup -207.2 ps before repair, +29.2 ps after (R21 +31.8).
- Detailed route: 17,950 violations after the first round, 1 after ten (R21 21).
- ECO: session 1 (func FF) hold -26.7 to +1.7 ps, 669 cells; session 2 (func SS) setup -67.2 ps on
  38 endpoints before, -314.2 ps after its own route, which left 656 violations; sessions 3 and 4
  found nothing; session 5 (func SS) -314.2 to -27.4 ps, 177 violations, slew misses 258 to 152.
- Hold stage: hold at FF -2.7 ps to -2.5 ps, 157 cells; its route ended with 1 violation, and the two
  reroute passes left 3 (a weakness: the passes made it worse, not better). The passes were removed
  again after R22; they repeated the router's own DRT-1231 recovery without touching the cause, the
  obstruction's edges.
- Sign-off (``-j 10 --record``, about 35 minutes): ``SIGNOFF OPEN acq_top``, 25 passed; open routing
  (1 violation at the keep-out's east edge), slack (setup -27.4 ps at SS on 4 endpoints in
  ``u_fine.u_select``; hold -2.5 ps at FF on ``apb_prdata[6]_reg`` to ``ref_words[1012]_reg/SI``), clocks
  (port skew 80.3 ps at SS; clock slew 651.6 ps at TT on 77 ``pclk`` pins) and electrical (152 slew
  misses at SS; one capacitance miss on ``clone_1_u_clock.u_pclk_mux.u_cell``). IR, DRC and LVS pass.
- Own checks: ``make targets`` passes (utilization 49.86%, SLVT 5.01%, hold-fix 6.398%);
  ``make scan-shift-top`` passes (32 chains, 52,816 flops, 0 wrong). ``make ir-sum`` and ``make
  flat-timing`` were run later (section 4).

4 Port skew and the pclk mux clone
==================================

The exit latches (DLLx1) open on the falling edge. The mean arrival that the port budgets and the port
check use takes each register at its active edge, while the tree stage padded the latches at their
rising edge, about 55 ps earlier. On R22's global route they stood 26 to 66 ps after the mean; at
sign-off ``lockup_20_159`` is 80.3 ps after it. Commit 29c9a7d measures every sink at its active edge. A
tree stage with it, run on R22's placement outside the flow and routed globally, put the exit latches
18.6 ps before to 9.6 ps after the mean. It has not been taken through detailed route or sign-off.

The ``pclk`` clock mux clone (``clone_1_u_clock.u_pclk_mux.u_cell``, net ``clonenet_1_pclk_int``) is
already in the global route stage's input, before ``protect_clock_network`` runs. A later reading of
R23's first tree stage found that the tree builder itself makes it: it clones any clock gate that is not
fixed whose sinks lie in groups a long wire apart (103 ``pclk`` sinks in the east), and moves each such
gate to the middle of its sinks. R23 fixes the mux before the tree builder runs.

Flat run of R22
---------------

``make flat-timing`` and ``make ir-sum`` were run after this record on R22's sign-off outputs (commit
bb05b38), from ``build/flat/summary.txt`` and ``func_SS/clock.rpt``:

======  ======  =========  ========  ===========
Mode    Corner  Setup WNS  Hold WNS  Capture WNS
======  ======  =========  ========  ===========
func    SS      -27.4      15.8      154.4
func    FF      173.3      -2.5      69.8
shift   SS      722.3      22.4      154.4
shift   FF      830.8      3.0       69.8
======  ======  =========  ========  ===========

- ``clk_dsp`` at SS: 132.1 ps (``u_clock.div2_q_reg``) to 608.8 ps (``u_part5``), skew 476.6 ps; the
  eight partitions 547.3 to 608.8 ps (R21: 550.7 to 696.4 ps); SRAMs 409.7 to 454.2 ps.
- ``clk_div2`` 483.4 to 614.1 ps (skew 130.6 ps); ``pclk`` 311.8 to 695.5 ps (skew 383.7 ps, behind the
  mux clone).
- The FF hold miss is the sign-off's one (-2.5 ps, ``apb_prdata[6]_reg`` to ``ref_words[1012]_reg/SI``).
- In shift, 1,024 scan inputs behind the ``pclk`` clock gates stay untimed in OpenSTA, as before.
- IR sum: VDD 1.500% (0.472% + 1.028%), VSS 1.080% (0.500% + 0.580%), limit 2%: pass.

5 Not checked
=============

The trial of section 4 ran outside the flow. Section 1's figures were read from R21's databases with
OpenROAD; the others are the flow's own or sign-off's.
