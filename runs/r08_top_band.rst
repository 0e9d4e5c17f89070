.. ============================================================================
.. r08_top_band.rst  Converged top placement, wider band, two-cycle read select
.. ============================================================================

=====================================================
R15 and R16 Top placement, band and global route
=====================================================

1 Cause
=======

R14's detailed route was continued outside the flow, on 8 threads, until its sixth round. The router's
count fell slowly after the third round::

    round        0        1        2        3        4
    violations   28,724   8,149    7,151    1,623    1,523

The session ended in the sixth round, so no routed database was written. The violations of the second
round, binned by location, lay in three places. The band under the SRAMs held 3,756 of them, the space
above the keep-out 2,355 (most at the corridors' upper ends, x = 245 to 249 um and 213 to 215 um, y = 25
to 29 um), and the logic columns between the SRAMs 1,537. The read chains pass under the SRAMs' bottom
corners (x = 170 and 338 um, y = 11 um) in the 10.2 um band.

Global placement of the top had diverged near 20% overflow in every run up to R14 (GPL-0305) and kept its
best snapshot, with the strip's centre above the keep-out packed to a density of 0.61 after placement and
0.68 after the global route's repair. The fine correlator's multiply-accumulate unit (``u_fine.u_mac``)
sat 83% east of the keep-out, beside the reference words, and its select and result logic west of it.

Of R14's 285 setup misses on its global route, 256 were the read register (``rd_data``) from the read
select (``u_readout.rd_sub_q``), at -415.4 ps. That select changes only on alternate ``clk_dsp`` cycles.

2 Fixes
=======

The changes below went into commit 76534d5.

===============================  ======================================  ==========================================
Item                             R14                                     R15
===============================  ======================================  ==========================================
Placement density                0.62                                    0.55
Last timing-driven round         default (about 20% overflow)            35% overflow, bins 256 a side
Band under the SRAMs             10.2 um                                 15.0 um (strip 235 rows)
Die                              459.918 x 249.210 um                    459.918 x 253.800 um
Read select to read register     one cycle                               two cycles, by a proof (``make proof``)
Detailed route                   no round limit, DRC map every 5 rounds  10 rounds, DRC map every round
===============================  ======================================  ==========================================

The multicycle path is proved on ``acq_clock`` and ``acq_readout`` by k-induction, and the proof fails
when the select may change at any phase (``make proof-fault``).

3 Results
=========

R15 ran the flow of commit 76534d5 on 4 threads. Its figures are the flow's own reports, at SS with
placement or global route parasitics, and hold at FF from a session of that corner alone.

=====================================  ===========================  ===========================
Figure                                 R14 (48ad566)                R15 (76534d5)
=====================================  ===========================  ===========================
Global placement overflow at the end   19%, reverted to snapshot    9.8%, converged
Placement HPWL after legalization      440 mm                       417.0 mm
Strip centre density, placed           0.61                         0.56
Tree insertion, read register (SS)     437.1 ps                     451.5 ps
Tree insertion, capture words (SS)     411.2 ps                     442.3 ps
Setup after the tree (SS)              n/a                          +21.8 ps
Hold after the tree (SS, FF)           n/a                          +6.1 ps, -1.2 ps (1 endpoint)
Hold-fix cells after the tree          3.54%                        2.71% (scan 1.67%)
Global route overflow                  674 after 25 rounds          0 after 11 rounds
Global route wire length               n/a                          624 mm
Setup after global route repair (SS)   -415.4 ps (285 endpoints)    -83.8 ps (20 endpoints)
=====================================  ===========================  ===========================

No bin of 5 um had a density above 0.8 after R15's placement, and the most used layer after global route
was M6 at 29.9%. The hold sessions after R15's global route were running when the machine was replaced,
and no database of R15 survived. R16 repeats R15 from the committed files on a new machine.

4 Not checked
=============

R15 was not detail-routed, and none of its figures is from sign-off.
