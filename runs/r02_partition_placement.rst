.. ============================================================================
.. r02_partition_placement.rst  Placement of the partition
.. ============================================================================

==============================
R2, R3 Partition placement
==============================

1 Runs
======

Both runs used ``make place LEVEL=acq_part THREADS=4``: floorplan, power grid, scan swap, global placement,
repair, detailed placement and the stitching of four chains. Clocks are ideal, since there is no tree yet.

=====  ==========  ===========  =========  ========  ========  =============  ======
Run    METRIC_POS  Core (um)    Cells      WNS (ps)  TNS (ps)  Utilization    SLVT
=====  ==========  ===========  =========  ========  ========  =============  ======
R2     2           44.4 x 160.9 about 26k  -11.7     -116.6    54.3%          4.9%
R3     4           50.8 x 183.1 31,343     -15.3     -118.8    54.7%          5.6%
=====  ==========  ===========  =========  ========  ========  =============  ======

R2 was the first placement on the real RTL, with the outline derived from the ``METRIC_POS`` = 2 synthesis.
After the first synthesis set ``METRIC_POS`` to 4, the outline was derived again from 4,238 um2 of
synthesized area plus allowances for the scan swap (436), placement repair (282), the tree (65), repair
after the tree (146), hold repair (180) and taps (55), about 5,400 um2 in all, at 58% of the core. That
gives 941 sites by 678 rows, 52.97 x 185.22 um with the 1.08 um inset (1:3.50). Utilization after
placement is 54.7%, so the remaining allowances are what brings it to the target.

2 Worst paths
=============

In R2 the worst paths were the per-symbol products (``sample`` to ``u_products.sym_re``), 20 to 24 cells
deep with up to five buffers from the sample fanout. In R3 the worst paths are the squares of the metric,
for example::

    Startpoint: u_metric.g_lane[3].re_ll[0]_reg
    Endpoint:   u_metric.g_lane[3].re_sq[26]_reg
                             961.9   data arrival time
                             946.6   data required time
                             -15.3   slack (VIOLATED)

The path is a chain of 22 cells, most of them MAJ and AO/OA cells of the carry chain of the square's
final sum. Both runs are within the 5% target (-50 ps) for this stage. Splitting the final sum of the
square over two cycles would give margin for the clock tree, and is left for the next RTL change.

3 Not checked
=============

Hold was not repaired (there is no tree), the FF corner was not timed, and the shift mode was only read for
constraint errors. R3's utilization excludes the hold and tree cells that will be added.
