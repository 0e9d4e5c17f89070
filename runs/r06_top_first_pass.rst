.. ============================================================================
.. r06_top_first_pass.rst  First pass of the top through the clock tree and routing
.. ============================================================================

=========================================
R9 to R11 Top clock tree and routing
=========================================

1 Global route of the first placement (R9)
==========================================

The top of R6 did not route. A global route with three rounds of rip-up gave a total overflow of 10,334,
mostly on M6 (4,373) and M4 (2,453), and the full route had not converged after 23 rounds. The overflow
map (``global_route -congestion_report_file``) put it between x = 200 and 280 um and y = 0 and 60 um,
around the keep-out and over SRAMs 3 and 4::

    M4   705155   167984   23.82%   7 / 1 / 2453
    M6   824622   314313   38.12%   6 / 0 / 4373
    Total                           20 / 20 / 10334

Two causes were found. Each side's 4:1 read mux gathered the four SRAMs' read buses at one place, so up to
1,024 wires crossed SRAM 3 and SRAM 4 on M6, the only horizontal layer over a macro. The mux is now a
chain of AND-OR stages, one beside each SRAM's pins (commit c8e4b72), and one 256-bit bus crosses each
SRAM. The placer had also put the read register and the fine correlator's word registers in the east
band (mean x = 295 um), not above the keep-out as the plan has them, so the west chain and the word
buses crossed the centre and SRAM 4. These 1,024 registers are now fixed above the keep-out before
placement, one bit's four registers side by side on every other row (``flow/pdn_top.tcl``).

A fence (an inclusive region with a group) was tried first, and global placement stopped at once with
GPL-0304, since it found no placed instance in the region. At a density of 0.55 with the fixed registers
it diverged (GPL-0305) after 2,660 rounds. Three placements were then run side by side: density 0.62
converged, an initial density penalty of 1e-5 was still at 31% overflow after 2,640 rounds, and placement
without timing weights diverged. The top is placed at 0.62.

With both fixes the same three-round global route gave 6,454 (M4 2,270, M6 2,270), still around the
keep-out and the centre. Only 322 nets connect cells on both sides of the keep-out, so the crossing itself
is not the limit, and the rest lies in the centre's own pin access and in the wires that pass the
keep-out's sides in the 1.87 um gaps.

2 Clock tree and hold (R10)
===========================

``flow/clock_tree_top.tcl`` builds the tree of the plan and sets delay pads by measured arrival. Its first
run loaded both corners. Hold repair then added 8,587 cells (626 um2, 11.4% of the cell area) for 1,508
endpoints at FF and 1,278 at SS, with the worst at -197 ps on the read register into the fine
correlator's capture word. In that path the ``clk_div2`` capture clock at the FF corner took slow delays
up to the clock gate (30.2 ps on the trunk buffer, against 14.7 ps on the launch side)::

    14.7   15.8 ^ clk_trunk_buffer/Y (BUFx12_ASAP7_75t_L)      launch, clk_dsp
    30.2   32.6 ^ clk_trunk_buffer/Y (BUFx12_ASAP7_75t_L)      capture, clk_div2

The same path with the fast corner alone has the capture clock 75 ps after the launch clock, not 235 ps.
Hold is therefore repaired in one session a corner (``flow/hold_top.tcl``), fast first, and the clock plan
is measured with the slow corner alone. The first try also set the delay pads in the mixed session, and
put the ``clk_div2`` leaves 60 ps too early.

=================================  ===============  ===============
Figure                             both corners     one a session
=================================  ===============  ===============
Hold cells after the tree          8,587            2,629
Hold cell area, share              626 um2, 11.4%   192 um2, 3.75%
clk_div2 leaves before read reg.   25.7 ps          27.5 ps
SRAM lead over partition flops     66 to 70 ps      65 to 68 ps
=================================  ===============  ===============

The figures are the flow's own, on placement parasitics. The ``clk_div2`` lead misses the plan's 20 ps
window by 7.5 ps, since the last pad step is 25 ps.

3 First route and sign-off (R11)
================================

``make final LEVEL=acq_top`` at commit ab5dde8 took the top from the tree of R10 through ten rounds of
global route, two rounds of detailed route, fill and extraction to a GDS, which merges the partition's.
The global route left 5,713 of overflow, mostly on M4 and M6 around the keep-out::

    Total          5337312        944682           17.70%            15 / 16 / 5713

The first round of detailed routing took 25 minutes on 8 threads and ended with 26,047 violations, the
second with 9,575::

    detailed route: 9575 violations are left

Three choices kept the pass within the session. The tree's non-default rules are taken off before the
global route, since the router dropped them one net at a time and restarted its rounds (18 minutes
each). The global route stage makes no repair, since ``repair_design`` had made no step after 12 minutes
on the congested route. Hold is repaired after the tree only.

The own checks on the final database (``make targets LEVEL=acq_top``) give utilization 52.17% against
52%, channels of 3.186 um, SLVT 4.78% and hold-fix cells of 3.75% (scan 3.55%, domain crossings 0.02%,
other 0.18%, macro pins 0). The keep-out holds no cell and no grid shape, but 348 signal wire shapes
that the router left there with its violations.

The flat run (``make flat-timing``) reads both levels' netlists and SPEF from the sign-off runs, one
corner a session::

    Mode   Corner  Setup WNS  Setup TNS  Setup viol.  Hold WNS  Hold TNS  Hold viol.  Capture WNS
    func   SS      -423.9     -52862.2   310          -150.3    -32659.5  278         152.2
    func   FF      63.5       0.0        0            -84.3     -20865.4  497         68.2
    shift  SS      579.0      0.0        0            -48.3     -4722.5   256         152.2
    shift  FF      729.1      0.0        0            -68.8     -8790.3   315         68.2

    func   SS      clk_dsp   48694  148.1  611.4  660.1  511.9
    func   SS      clk_div2  2782   560.6  609.4  700.0  139.4
    func   SS      pclk      1476   352.8  531.2  633.5  280.7

The capture bus (DR-3) holds with +68.2 ps at FF, an estimate on the SRAM's typical-only view, with no
hold cell on it at either level. The ``clk_dsp`` skew of 511.9 ps runs from the divider register on its
early tap (148.1 ps) to the latest partition flop (660.1 ps). Without the divider register the spread is
set by the delay pads, which were sized on the placed design's midway arrivals and add about 200 ps of
late arrival after routing. In shift mode OpenSTA passes no clock edge through the ``pclk`` clock gates
with their test enable held at 1, so the 1,024 scan inputs behind them are untimed in this run.

The whole ``signoff run signoff/acq_top.toml`` is recorded in section 4.

4 Whole sign-off run of the top
===============================

``signoff run signoff/acq_top.toml --record`` on the R11 database ends with ``SIGNOFF FAIL acq_top``:
18 checks pass and 11 fail. Each is listed below with its main figure.

==============  ======  =======================================================================================
Check           Result  Main figure
==============  ======  =======================================================================================
design, lock    pass
size            pass    cells inside ``acq_part`` not counted
placement       pass
grid            pass
parasitics      pass
corners         pass
bench           pass    15 items
gatesim         pass    22 items
coverage        pass    lines 100%, branches 99.5%
power           pass
macros          pass
constrained     pass
exceptions      pass
sdc             pass
structure       fail    128 lockup latches and ``apb_paddr[1:0]`` not listed; passes once listed (own run)
crossings       fail    no entries; with the entries, one chain end on the ``land_sync`` first stage remains
equiv           fail    32 partition scan inputs; passes with them held in ``[[inserted]]`` (own run)
rtl             fail    the same 32 pins, and 9 ``u_fine.u_select`` registers undecided
mutants         pass    26 of 30 caught, 15 of 20 control
levels          pass    the partition's run says PASS
goals           pass    64 symbols a cycle, 14 cycles, 1,072 cycles
drc             fail    14 of 17 items, M4 and M5 spacing and bends at the router's violations
electrical      fail    773 pins over the slew limit at SS, worst 1.617 ns
slack           fail    setup -423.9 ps, hold -150.3 ps at SS and -84.3 ps at FF
clocks          fail    port-register skew 107 ps, clock slew up to 564 ps at TT
ir              fail    3.72% on VDD and 2.88% on VSS, worst at (245.3, 11.1 um)
routing         fail    35 of 39 rule items
lvs             fail    262 shorts
==============  ======  =======================================================================================

The structure and crossings entries and the ``[[inserted]]`` hold were added to the configuration after
the whole run had started, and were checked by runs of their own (``--only structure,crossings`` and
``--only equiv``). The record check wrote the run's figures to ``runs/signoff.csv``.
