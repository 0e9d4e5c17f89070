.. ============================================================================
.. r05_partition_signoff.rst  Whole sign-off run of the partition
.. ============================================================================

====================================
R8 Partition whole sign-off
====================================

1 First whole run
=================

The first whole ``signoff run signoff/acq_part.toml`` on the R7 partition passed 25 checks and failed
one, ``rtl``, which compares the final netlist with the RTL register by register::

    fail registers: 181 of 6043 registers' next states differ from the RTL: u_products.sym_im[1][0], ...
    note: 30 registers of the RTL have no partner: u_msum.u_history.line[0][121], ...
    note: 28 registers of the final netlist have no partner: u_products.sym_im[0][10]_reg, ...

The equivalence of the final netlist with the synthesized one passed, and so did gate simulation of both
benches, so the netlist was correct but its register names were not. Yosys had packed each 8-entry symbol
array (``sym_re``, ``sym_im``, ``sym_r``) into two words of four elements, so the netlist flop
``sym_im[1][0]`` held element 4, bit 0, while the RTL's ``sym_im[1][0]`` is element 1, bit 0. The check
matched the two by name and found them different.

2 Fix
=====

``flow/synth.tcl`` now maps arrays to registers right after elaboration (``proc``, ``memory_collect``,
``memory_map``), before ``memory_share`` can widen them. Each flop then carries its element's name. The
partition was rebuilt from synthesis with no other change: 27,566 cells after synthesis against 27,550.

3 Result
========

``signoff run signoff/acq_part.toml --record`` on the rebuilt partition gives ``SIGNOFF PASS acq_part``
with 26 checks passed (gatesim, equiv, rtl, structure, crossings, DRC and LVS among them) and seven not
applicable (frozen, macros, antenna, rebuilt, levels, goals, faults). The main figures are those of
``runs/signoff.csv``.

==========================  ==========  ==========
Figure                      R7          R8
==========================  ==========  ==========
Setup slack, SS             +19.7 ps    +14.1 ps
Hold slack, FF              +3.9 ps     +3.0 ps
Cell area                   5,179.6     5,167.0 um2
Utilization (own check)     56.3%       56.2%
Power, SS                   20.5 mW     20.5 mW
Static drop VDD / VSS       0.57%       0.47% / 0.50%
``rtl``                     fail        pass
==========================  ==========  ==========

The KLayout DRC deck ran on 36 of the die's 114 windows, as the command chooses them, and its markers in
the 12 rules that stock blocks also break are not judged.
