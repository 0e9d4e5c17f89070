.. ============================================================================
.. r14_top_rc_correlation.rst  Signal wire capacitance of the top's estimates scaled to the extraction
.. ============================================================================

===============================================================================
R24 Signal wire capacitance in the top's estimates scaled by 1.2 after R23
===============================================================================

R24 runs the top from its floorplan on commit 5a59134, in a build folder of its own, since R23's was
still in use for its sign-off. The partition was rebuilt first, since ``flow/common.tcl`` changed: its
routed and final databases and its netlist came out byte for byte the same as before (only the dates in
the SPEF and the GDS differ), so its views were not written again. This record holds what was read up
to the end of the second ECO session; the rest of the run was still going when it was written.

1 Cause taken from R23
======================

``make rc-correlation`` compares the global-route estimate of R23 (``5_1_grt.odb``) with the extraction
of its detailed route (the first ECO session's SPEF before repair), net by net, at SS:

- signal nets of 5 fF and more: 7 to 15% more wire capacitance and 21 to 27% more wire delay in the
  extraction than in the estimate; clock nets (double spacing) from 5 fF up within 6% in wire delay;
- setup at SS: +31.7 ps on the estimate, -45.0 ps (TNS -515.6 ps) on the extraction, with the same worst
  endpoints (``u_fine.u_select.entry_high[6]``, ``rd_data`` bits from SRAM 7); hold at SS +6.0 ps and
  -27.5 ps.

Every repair before the detailed route (placement, tree, global route and their hold sessions) worked
on the short figure: R21 went from +31.8 ps at global route to -98.6 ps extracted, and R23 from +31.7 to
-45.0 ps.

2 Change
========

- ``flow/common.tcl``: ``apply_parasitics`` scales the signal wire capacitance of M2 to M7 and of the
  placement estimate by the level's ``signal_cap_scale``, read from the platform's own figures; the
  clock wire figure and all resistances stay as they were. A level without the setting is unchanged.
- ``flow/settings_top.tcl``: ``signal_cap_scale`` 1.2. On R23's global route the scaled estimate reads
  setup -43.3 ps (TNS -387.4 ps) against -45.0 ps extracted, and the signal wire delay 1 to 12% under
  the extraction. The clock nets' wire delay then reads 10 to 14% over it, since the global-route
  estimate scales every net on a layer.
- ``make rc-correlation`` (``flow/rc_correlation.tcl``, ``flow/rc_correlation.py``): three sessions and
  a summary in ``build/acq_top/reports/rc_correlation``. It stops on a missing input, and its summary on
  a line that does not parse; both were seen to fail so.
- ``flow/clock_tree_top.tcl``: the ``pclk`` mux is fixed through the list of the two clock muxes, which
  is checked before; a comment names the stopped start of R23.

3 Results so far
================

From the flow's reports in R24's build folder:

- Placement: 34,758 cells, 4,930.1 um2 (R23: 33,773 and 4,841.0 um2), more repair buffers on the
  scaled estimate; setup met on estimates (+55.1 ps).
- Tree stage: 76 delay pads, 20 stray sinks moved, 1,044 clock cells and 752 nets dont-touch; no clone.
  Setup at SS -50.8 ps before repair and -10.8 ps after (on the scaled estimate; R23 -32.8 and +7.6);
  FF hold before the hold session 141 violators, worst -197.3 ps (R23: 169); after the sessions FF
  +4.5 ps, SS +8.0 ps.
- Global route: no overflow (17.0% of resources used); repair found 386 slew misses (741 buffers in
  351 nets) and 52 setup endpoints, and ended at +4.8 ps at SS on the scaled estimate (R23 +31.7 ps on
  the plain one); hold met after the sessions in both modes (func FF +6.0 ps, SS +9.5 ps; shift FF
  +4.2 ps, SS +22.1 ps). 5,366.4 um2 of cells (R23 5,243.6).
- Detailed route (10 rounds): 18,423 violations after the first, 4 after the last (R23: 17). Three lie
  in the spot east of SRAM 4 that held all of R23's, at (289.3 to 289.6, 28.0 to 28.3) um; one at
  (338.8, 14.8) um.
- ECO session 1 (func, FF): extraction before repair reads hold -15.2 ps at FF (R23 -28.2 ps); after
  131 cells (R23 365) and its route, +5.2 ps, with no routing violation (R23 78) and one slew miss at
  FF (R23 57).
- ECO session 2 (func, SS), extraction before repair: setup -3.5 ps on one endpoint, TNS -3.5 ps (R23:
  -45.0 ps on 27 endpoints, TNS -519.8 ps); hold +8.3 ps (R23 -15.2 ps). Its slew repair found 156
  misses with the 20% margin (R23 429) and inserted 129 buffers in 128 nets (R23 319); 348 nets to
  reroute (R23 1,062). After its route (no violation left): setup -30.3 ps, TNS -76.9 ps (R23 -219.6
  and -4,410.6 ps); slew misses at the limit 5 before and 16 after. Its repair on the 20% margin thus
  made more misses than it mended, which is CR-17 again, on a smaller scale.

4 Not checked
=============

The rest of R24's ECO, its final stage and sign-off had not ended when this record was written. The
correlation figures rest on one design and one run (R23); the scale was not tried at other values.
