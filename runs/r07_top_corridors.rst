.. ============================================================================
.. r07_top_corridors.rst  Routing corridors beside the keep-out
.. ============================================================================

=========================================
R12 to R14 Top corridors and global route
=========================================

1 Cause
=======

The global route of R11 stopped after 10 rounds with 5,713 overflow. Binned by location, all of it lay
between x = 200 and 260 um and y = 0 and 60 um, and 3,166 of it was in gcells of no capacity, that is
inside the keep-out itself. The nets there joined cells of the band on both sides of the keep-out, for
example::

    _20235_   _44751_/B AO31x2 at (188.03, 7.02)   _44750_/Y XNOR2x2 at (251.37, 7.29)

The band under the SRAMs is cut in two by the keep-out, and the SRAMs block M1 to M4, so such a net must
climb beside the keep-out to the space above it. SRAMs 3 and 4 stood 1.871 um from the keep-out, and
336 nets of the placed top crossed it, 217 of them with every pin in the band.

2 Fixes
=======

SRAMs 3 and 4 now stand 8.783 um clear of the keep-out (logic columns 17.294 um), and a soft placement
blockage on each corridor, up to the keep-out's top edge, keeps global placement out
(``flow/floorplan_top.tcl``). A hard blockage left 280 endcaps beside the keep-out outside a usable row
(DPL-0004), so it is soft, and legalization and repair still put cells there: 194 and 191 um² in R13,
against 283 and 254 um² in R12 without the blockages.
The same runs took in the findings of the review of the changes (design review, section 3): the exit
latches on the top branch and the scan pins under their partitions, the divider branch padded against
the word registers, the core straps down to the SRAM bottom edge, the read registers spread over every
other row of the space above the keep-out, and synchronizer first stages kept off chain ends. The
stitching script had never found a first stage, because instance names keep the netlist's escaped
brackets, and its second stage lies behind the synchronous reset gate.

3 Results
=========

The global route of each run is listed below. R12 had the corridors without blockages, R13 the
blockages with the placement's buffering dropped (``-keep_resize_below_overflow 0``), and R14 the
blockages with the placement as in R12.

=====  ===========  ===============  ========  =========  ===========  =====================
Run    Commit       Placement HPWL   Rounds    Overflow   of it M4     Result
=====  ===========  ===============  ========  =========  ===========  =====================
R11    ab5dde8      n/a              10        5,713      1,768        routed with violations
R12    (before      397.2 mm         50        951        493          did not converge
       929f0da)
R13    929f0da      477.7 mm         15        17,055     6,066        stopped
R14    48ad566      412.3 mm         25        674        315          routed on
=====  ===========  ===============  ========  =========  ===========  =====================

Without the placement's buffering, the snapshot that global placement reverted to had 20% more wire,
and the route overflowed into the partitions' area, where the top has no horizontal layer (R13). That
setting was dropped. In every run global placement diverged near 20% overflow after its second
timing-driven round and reverted to its best snapshot, and detailed placement legalized it with an
average displacement of 0.3 um.

The overflow left in R12 lay at the corridors' upper ends (37 at x = 240 to 250 um), at SRAM 4's pin edge
just below the partition row (32 at x = 280 um, y = 55 um, on the capture bus of partition 4, whose jog to
the pins grew with the corridor), and between the read registers and SRAM 4. R14's tree put the capture
word registers 25.9 ps ahead of the read register (411.2 against 437.1 ps at SS, placement parasitics),
and its hold repair after the tree took 2,474 cells (3.54% of the top's cell area), 2.63% of it on scan
paths.

Setup repair on R14's global route had not finished its first pass after 20 minutes, with the read chain
at -415.4 ps (``rd_data[150]``), so the stage was stopped and now keeps the setup repair of the clock
tree stage. Setup is open.

On the global route the capture word registers' clock had moved from 25.9 ps ahead of the read register
to late, and 256 bits missed hold by up to 67 ps at SS. The exit latches missed by up to 162 ps at FF,
behind partition 7. Hold is therefore repaired again after global route, one corner a session
(``flow/hold_top.tcl``), which took 3 minutes a session::

    ff   hold   -162.3   -7031.8   333      before
    ff   hold      5.8       0.0     0      after
    ss   hold      6.2       0.0     0      after

The shift mode's hold was repaired after the tree only.

4 Detailed route of R14
=======================

The detailed route of R14 (8 threads, no round limit) took 21 minutes a round and was stopped in its
third round, so it left no database. After two rounds it had 8,149 violations, against 9,575 in R11 from
a route with 5,713 overflow. The router's own count by layer after the second round was::

    Viol/Layer    M2     M3     M4     M5    M6
    EOL          340    216    244     73    10
    Metal Spc    168    481    234     91    20
    Short        525    395    489    129    61
    eolKeepOut  1320    729   1350    350    69

Most are end-of-line keep-outs and shorts on M2 to M4, where the top reserves 25% of M2 and 5% of every
other layer for the global router. The partition, which routes clean, reserves 45% of M2, 30% of M3,
20% of M4 and 15% above. The lower global overflow therefore did not carry over to the detailed route,

A global route of R14's tree database with the partition's reserves on M2 to M6 (and 15% on M7), in a
session of its own outside the flow, left 5,418 overflow after 25 rounds (M6 2,155, M4 1,647, M2 1,147),
against 674 with the top's. The strip has no room for those reserves everywhere, so the next run needs
more horizontal room around the centre and SRAM 4's pin edge, or reserves set by region, judged at
global route before the detailed route is started again.
