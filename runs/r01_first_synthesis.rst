.. ============================================================================
.. r01_first_synthesis.rst  First synthesis of both levels
.. ============================================================================

==========================
R1, R4 First synthesis
==========================

1 Partition
===========

The partition was synthesized at the SS corner by ``flow/synth.tcl`` (Yosys, LVT flops, LVT, RVT and SLVT
logic, no full-adder map, DFFHQx4 excluded) for each accepted value of ``METRIC_POS``. The counts below
are those of ``make count`` on the partition RTL of commit 8dd6bdc, which is unchanged up to 3ddc348.

==========  ======  =====  ==========  ===========
METRIC_POS  Cells   Flops  SLVT cells  Area (um2)
==========  ======  =====  ==========  ===========
1           16,027  4,402  933 (5.8%)  2,645.5
2           19,977  4,940  1,200 (6.0%) 3,185.3
4           27,550  5,982  1,806 (6.6%) 4,238.3
==========  ======  =====  ==========  ===========

The specification's estimate is about 25,000 cells. ``METRIC_POS`` = 4 comes nearest (2,550 over, against
5,023 under at 2), so the partition uses 4 positions a cycle and the coarse resolution is 2 symbols. The
plan's first floorplan (about 4,000 um2 after scan, tree and repair) assumed 2 positions. The outline was
resized from this synthesis (record R3).

A trial synthesis outside the flow, with a delay-oriented ABC script, gave 22,071 cells at 2 and 30,253
at 4, where 2 would be nearer. The choice rests on the flow's own synthesis, which is the one that
builds the partition.

2 Top level
===========

The top was synthesized with ``acq_part`` and ``fakeram7_64x256`` as black boxes at commit a7a7fed.

=======================  ======  =====  ===========  ===========
Level                    Cells   Flops  SLVT cells   Area (um2)
=======================  ======  =====  ===========  ===========
acq_top, own logic       30,655  4,960  2,858 (9.3%) 4,075.2
=======================  ======  =====  ===========  ===========

An earlier synthesis at commit 3ddc348 gave 30,738 cells, but its netlist had no SRAMs. The SRAM wrapper
instantiates a module that no RTL file defines, and the elaboration dropped it without an error. The
flow now reads the kit's empty stub of the SRAM and names it as a black box, and the floorplan check
counts the 16 macros.

The specification estimates the top at about 17,000 cells, and the locked size ceiling is 34,000. The
top comes out 81% over the estimate. Most of it is the fine correlator (about 15,400 cells in a trial
synthesis of that unit alone: 16 multipliers, the 256-bit word registers and the energy selection) and the
APB register file with its 1,024 reference bits. Nothing was padded or cut to approach the estimate. The
top floorplan must be sized from this area, not from the plan's 2,700 um2.
