.. ============================================================================
.. r10_top_rows.rst  Rows cut at the keep-out and the SRAM tops; exit latches
.. ============================================================================

============================================================================
R18 and R19 Cells out of the corridors, the turning zone and the SRAM tops
============================================================================

1 Cause
=======

R16 left 792 router violations, 751 of them within 6 um of the keep-out's two top corners (``r09_top_route.rst``).
A reading of R16's routed DEF showed why. About 410 nets climb each corridor below y = 20 um (201 on M3,
135 on M5 and 72 on M7 in the west one, and 204, 134 and 102 in the east one), and every one of them
turns at the corridor's upper end. Those nets join the space above the keep-out to the band and the logic
columns (281 in the west corridor, 325 in the east one), and the west band to the east band (71 and 66).
The soft corridor blockages kept global placement out, but legalization and repair left 101 cells in the
west corridor and 83 in the east one, most of them read mux cells (OA21x2), and 864 cells stood in the
4 um above the keep-out, where the fixed read registers started at y = 26 um. Of the 792 violations,
719 lay in the corridors and the 4 um above the keep-out, on M2 to M4, where the turns meet the cells'
pins.

R16's static drop at the top, 1.28% on VDD against 1.2%, came from 52 nodes, every one of them on the rail
at y = 63.45 um over SRAM 3, in the 1.5 um between the SRAM's top edge and the partition row. The core's
M5 straps stop 1 um short of an SRAM's top edge, so that row is fed along its rails from the logic columns,
and a ``clk_div2`` leaf buffer stood there.

Sign-off's port-register skew for ``clk_dsp`` was 194 ps against 50 at SS: the 32 scan exit latches hung
on the top branch, whose leaf trees reached them across the die, up to 672 ps against a mean of 478 ps.

The flat run's 7 FF hold misses (-12.2 ps) were all configuration paths from the top's ``cfg_thresh``
registers into the ``thresh`` registers of partitions 0, 2 and 3. On R16's final netlist with the SS
session's extraction, the partition's FF view gave +32.0 ps on ``u_part0/cfg_thresh[4]``, where the flat run
through the partition's own netlist and SPEF gave -12.2 ps: the view is about 44 ps optimistic there. The
same session with a hold uncertainty of 55 ps on the partitions' clock pins found 11 partition input pins
below zero, all ``cfg_thresh`` pins of partitions 0, 2 and 3.

2 Changes (commit ebdb5f7)
==========================

- ``flow/floorplan_top.tcl``: the rows are cut out of both corridors and out of a 4 um turning zone above
  the keep-out, between SRAMs 3 and 4, up to y = 29 um, in place of the soft corridor blockages. The rows
  between the SRAMs' top edges and the partition row are cut over each SRAM.
- ``flow/pdn_top.tcl``: the read registers start on the first row that spans the space above the zone,
  at y = 29.16 um.
- ``flow/clock_tree_top.tcl``: each scan exit latch takes the capture branch of its own partition's column,
  which the delay pads bring to the top branch's arrival.
- ``flow/hold_top.tcl`` and the Makefile: after global route, the shift mode's hold is repaired too, one
  corner a session.
- ``flow/eco_top.tcl`` and the Makefile: four ECO sessions, functional FF and SS, then shift FF and SS.
  The SS functional session repairs slew first. The FF sessions give the partitions' clock pins a hold
  uncertainty of 55 ps in place of 10 ps, a flow setting that stands until the partition's view is right.

3 R18, the corridors and the turning zone alone
===============================================

R18 ran the floorplan change and the shift hold sessions on a working tree before the exit latch and the
SRAM-top changes. Its placement legalized at an HPWL of 420,498 um (416,992 in R16), and its global route
had no overflow, with setup at -96.3 ps on 17 endpoints. The detailed route fell to 75 violations in 11
rounds, against 730 in R16::

    round        0        1       2       3     4     5     6    7    8    9    10
    R16          16,865   4,050   3,872   1,161 954   788   779  779  756  730  n/a
    R18          17,297   3,839   3,172   401   154   123   104  99   94   94   75

Of R18's 75, 3 lay at the keep-out, 35 on M5 at the partition row's lower edge (capture and write data
nets against the end of the top's M5 VSS straps at y = 64.416 um, which R16 had too), and 28 in the band.
Its ECO's FF session added 432 cells and took hold from -13.4 to +3.9 ps (with the 55 ps clock-pin
uncertainty), leaving 34 violations, 32 of them at the partition row. The ECO was stopped in its SS
session once R19 had routed better.

4 R19
=====

R19 ran commit ebdb5f7 from synthesis, with the partition views of R16. Placement legalized at an HPWL of
421,037 um. The clock plan put the capture branches, now holding the exit latches, at 461 to 486 ps and
the top branch at 476.6 ps at SS, with 60 delay pads. The global route had no overflow, with setup at
-76.4 ps on 22 endpoints. The hold sessions after it added 746 and 44 buffers in the functional mode
(FF -22.6 ps to +3.5 ps) and 49 and 5 in the shift mode (FF -15.1 ps to +5.9 ps, SS -18.8 ps to +6.2 ps).

The detailed route ended with one violation, a ``west_chain`` wire on M6 0.068 um from the keep-out's
routing obstruction at its west edge::

    round        0        1       2       3     4     5    6    7    8    9    10
    R19          16,928   3,303   2,470   297   172   87   42   42   1    1    1

The ECO ran its four sessions, each with its own extraction and only its corner loaded:

==============================  ===========  ===========  ===========  ===========
Figure                          func FF      func SS      shift FF     shift SS
==============================  ===========  ===========  ===========  ===========
Cells added                     358          380          139          0
Cells resized                   0            174          0            0
Nets rerouted                   706          1,240        277          0
Setup WNS before, ps            +145.8       -110.5       +825.1       +699.7
Setup WNS after, ps             +145.8       -245.6       +825.1       +699.7
Setup TNS after, ps             0            -8,264.9     0            0
Hold WNS before, ps             -55.9        -8.0         -28.2        +16.1
Hold WNS after, ps              +0.9         +11.8        +3.6         +16.1
Slew violations before, after   126, 126     205, 242     127, 127     242, 242
Router violations after         89           0            0            not routed
==============================  ===========  ===========  ===========  ===========

The functional FF session's hold figures include the partitions' 55 ps clock-pin uncertainty. Its
bounded route hit a pin without an access point once (DRT-1231), rerouted that net and stopped at 89
violations, which the SS session's route then cleared. The SS session made setup worse, from -110.5 to
-245.6 ps on 147 endpoints: its slew and setup repair works on estimated parasitics for the nets that it
changes, and the worst path after its route is the read chain from SRAM 7 to ``rd_data[78]``, where an
AO21x1 drives 30.5 fF with a slew of 489 ps. Before and after the repair, the worst endpoints are read register bits loaded from
SRAM 7, the SRAM farthest east (-110.5 ps at ``rd_data[175]`` before). The cause was not taken further. Slew misses rose from 205 to 242 in the same session. The
final stage's own figures (``6_final``, both corners loaded) are SS setup -245.6 ps, shift hold +16.1 ps
at SS and +4.5 ps at FF; its functional FF hold of -120.3 ps is the two-corner artefact that the ECO's
one-corner sessions avoid, as in R16.

The own target check on R19 (``make targets LEVEL=acq_top``) passed every target::

    utilization  49.85% (target at most 52.0%)
    channels     3.186 um
    keep_out     0 cells, 0 macros, 0 signal, 0 special and 0 pin shapes inside
    slvt         4.79%
    hold_fix     6.952% (5,121 cells, 373.32 of 5,370.1 um2; scan 6.069%, domain crossings 0.605%,
                 other 0.240%, macro pins 0.037%)

5 Sign-off
==========

The whole sign-off run on R19's top (``signoff run signoff/acq_top.toml -j 12 --record``) ended with::

    SIGNOFF FAIL acq_top (not signed off): 22 passed; failed: routing, drc, lvs; open: ir, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against R16, routing, DRC and LVS now pass, and their pending rows were removed; the three checks
reported ``FAIL`` only for those rows. The DRC deck ran on 240 of the die's 1,196 windows, as sign-off
draws them. The slack check fails on functional setup at SS alone (-245.6 ps, 113
endpoints): hold is met in both modes at SS, TT and FF. The open items:

- slack: the read chains from SRAM 7, made worse by the ECO's SS session (section 4);
- electrical: 242 pins over the slew limit at SS, the worst at ``clone_1_u_clock.u_pclk_mux.u_cell/B2``
  (1.263 ns), a clone of the ``pclk`` clock mux that the ECO's setup repair made, whose output also
  carries 129.9 fF against 92.16;
- clocks: port-register skew 134 ps at SS against 50 (194 ps in R16), ``lockup_24_157`` at 639 ps against
  a mean of 504 ps, and clock slew 615 ps at TT on 74 ``pclk`` clock pins behind the mux clone;
- ir: 1.56% on VDD at the capture clock buffer ``clkbuf_0_clk_capture5`` (303.7, 64.0 um), in the rows
  between the SRAM tops and the partition row beside SRAM 4, and 1.66% on VSS at the ``clk_dsp`` trunk
  buffer ``max_length6049`` (205.5, 8.6 um), at the east end of the band rows under SRAM 3 that the
  corridor cut now ends. R16 gave 1.28% and 1.34%;

The own checks on R19::

    make targets LEVEL=acq_top   every target met (section 4)
    make flat-timing             FAIL: func SS setup -245.6 ps (119 endpoints); hold met, func +11.5 ps
                                 at SS and +0.6 ps at FF, shift +16.1 ps and +0.6 ps; capture bus
                                 +70.2 ps at FF; skew clk_dsp 516.3 ps, clk_div2 104.5 ps, pclk 334.1 ps;
                                 insertion clk_dsp 682.6 ps, clk_div2 606.9 ps
    make ir-sum                  FAIL: VDD 2.030% (0.472% + 1.558%), VSS 2.164% (0.500% + 1.664%), limit 2.0%

``make scan-shift-top`` passed through all 32 chains of R19's final netlist (52,816 flops, 0 wrong).

The flat run meets FF hold on the configuration inputs that missed in R16 (-12.2 ps), with the ECO's
55 ps clock-pin uncertainty on the partitions.

6 Not checked
=============

R18 was not taken past its ECO's first session, and R17's reserved-track trial is not repeated. The
figures of sections 1 to 4 are the flow's own, and the counts of nets and cells in section 1 come from
reading R16's final DEF.
