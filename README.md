# Tuxford-ACQ

Tuxford-ACQ is the training-sequence acquisition correlator of a coherent transponder DSP, in ASAP7 at
1.0 GHz. Eight hardened partitions (`acq_part`, `u_part0` to `u_part7`) each take one digital subcarrier,
dual-polarization, eight symbols a cycle, and find the coarse position of the training symbol. The top level
(`acq_top`) keeps the last 64 words of each subcarrier in its own SRAM, freezes it on a detection, and a
shared fine correlator on `clk_div2` returns the 2x2 mixing matrix, the swap and conjugation flags and the
fine timing offset, on a valid and ready result port and in APB3 registers.

![Routed top level: eight partitions above the SRAM strip, keep-out at the middle of the south edge](runs/acq_top_layout.png)

The picture is the routed top of run R22 (commit bb05b38). `make final LEVEL=acq_top` writes it as
`build/acq_top/reports/layout.png`, from which it was copied.

The design is **not signed off**. The partition gives `SIGNOFF PASS` in a whole sign-off run (R8, and
again with the same figures in R16 and R20). The top's last whole sign-off run, on R22 (commit bb05b38),
gives `SIGNOFF OPEN`: 25 checks passed, and every check that fails (routing, slack, clocks, electrical)
is listed in `signoff/pending`. R22 takes setup at SS from -97.8 ps on 17 endpoints (R21) to -27.4 ps
on 4, and the read chains from SRAM 7 now meet it. Its clock and electrical misses and its FF hold miss
(-2.5 ps) come from a clone of the `pclk` clock mux, which the tree builder made (it clones and moves
clock gates that are not fixed), and its port skew (80.3 ps against 50) from exit latches balanced at
the wrong edge. R23 (commit d2bc3ba) fixes the mux before the tree is built, keeps the clock network
dont-touch from the tree stage's repair on, and measures each sink at its active edge: its tree stage
has no clone, its exit latches lie 17.2 ps before to 2.7 ps after the mean at global route, and its
detailed route ends with 17 violations in one spot east of SRAM 4 (none at the keep-out). R23's ECO,
final stage and sign-off had not ended when these lines were written (`runs/r13_top_clock_network.rst`).
DRC, LVS and static IR pass on R22.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | Design specification: units, pipelines, clocking, floorplan, power grid, hold plan |
| `doc/interface.rst` | Ports, sample and result formats, APB registers, resets and every meeting of requests |
| `doc/design_review.rst` | Review findings, their fixes and the test or run that covers each |
| `doc/integration.rst` | Notes for chip integration |
| `runs/runs.rst` | Table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the project's sign-off: only
`SIGNOFF PASS` at every level is signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator,
KLayout's Python module (`$PYTHON_EXE`), and the ASAP7 platform of the installed OpenROAD flow under
`$FLOW_HOME` (default `/opt/orfs/flow`), and SymbiYosys (`sby`) with Yices for the proofs. Icarus Verilog
comes from Debian's `iverilog` package.

## Test command

    bash .ci/run

It runs `make ci`: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition
flow through placement with the floorplan and scan check (and the check's planted faults), `signoff run
--early` on the placed partition and the synthesized top, the four-state simulation, the proofs of the
read select's two-cycle path and of the reference crossing, and the IR-drop sum check, each with its
planted fault. A run from a clean clone of commit bb05b38 with an empty HOME passed in about 18 minutes,
and CI's own run on ad4288f passed in 1,351 s.

The flow is run by make, with stamps computed from the content of each stage's inputs:
`make final LEVEL=acq_part`, `make views` (the partition's LEF and one Liberty view a corner),
`make final LEVEL=acq_top`. `make signoff` rebuilds both levels to GDS and runs `signoff` and the own
checks; it takes hours. The own checks outside CI are listed below.

| Target | Check | Planted faults |
|---|---|---|
| `make targets LEVEL=...` | utilization, channels, keep-out, SLVT share, hold-fix share by class | `make targets-faults` |
| `make ir-sum` | the two levels' static drops added per rail, from their sign-off reports | `make ir-sum-fault` |
| `make flat-timing` | flat OpenSTA timing of both levels' final netlists and SPEF, func and shift, SS and FF, skew and insertion per domain | `make flat-timing-fault` |
| `make four-state` | Icarus four-state simulation, no unknown control output after reset | `make four-state-fault` |
| `make proof` | k-induction proof that the read select never changes at the edge before a read register load, the reason for its multicycle path | `make proof-fault` |
| `make proof-reference` | k-induction proof that no reference word changes while the fine correlator's synchronized enable, search, held result or busy flag is high, the reason for the reference words' bounded crossing with no hold check | `make proof-reference-fault` |
| `make scan-shift`, `make scan-shift-top` | a flush through every scan chain of the final netlists (about 4 and 27 minutes) | `make scan-shift-fault` |

## Targets and results

Each figure names the run (see `runs/runs.rst`) and the commit that gave it. Timing is at SS, 0.63 V,
100 C with 5% OCV and the specification's uncertainties, and hold also at FF. Figures that rest on the
partition's abstract or on the SRAM's typical-only model are estimates.

| Target | Limit | Result | Run, commit | State |
|---|---|---|---|---|
| Throughput | 64 symbols a cycle | 64.00 | top bench `+test=workload`, c8e4b72 | met |
| Detection latency | at most 20 `clk_dsp` cycles | 14 | top bench `+test=workload`, c8e4b72 | met |
| Fine search | under 1,100 `clk_div2` cycles | 1,072 | top bench `+test=workload`, c8e4b72 | met |
| Partition cells | about 25,000 | 27,566 at `METRIC_POS` 4 | R8, 8b77620 | chosen nearest |
| Top cells | about 17,000 (ceiling 34,000) | 31,616 synthesized | R11, ab5dde8 | 86% over estimate |
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 26 checks | R8, 8b77620; again R20, 8f2bf02 | met |
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`, 25 checks passed, 4 open (routing, slack, clocks, electrical); IR, DRC and LVS pass | R22, bb05b38 | open |
| Partition setup and hold | no violation, both modes, SS and FF | +14.1 ps, +3.0 ps (signoff) | R8, 8b77620 | met |
| Top setup and hold | no violation, both modes, SS and FF | func setup -27.4 ps at SS (4 endpoints, `u_fine.u_select`); hold -2.5 ps at FF on one scan path in both modes (signoff) | R22, bb05b38 | missed |
| Hold in every mode and corner, flat | no violation | func SS +15.8 ps, FF -2.5 ps (one scan path behind the `pclk` mux clone); shift SS +22.4 ps, FF +3.0 ps; capture bus +69.8 ps at FF (estimate) | R22, bb05b38 (`make flat-timing`) | missed |
| Top routing | no overflow, no violation | global route 0 overflow; 1 router violation after the detailed route, 656 and 177 after the two SS ECO sessions, 1 after the hold stage's route, 3 after its two reroute passes; sign-off finds 1 (M2, against the keep-out's obstruction); LVS and DRC pass | R22, bb05b38 | missed (R19: met) |
| Utilization, partition | 58% | 56.2% routed | R8, 8b77620 | met |
| Utilization, top | 52% | 49.86% routed | R22, bb05b38 | met |
| Channels | at most 12 um | 3.186 um | R20, 8f2bf02 | met |
| Keep-out free of cells and M1 to M7 | none inside | no cell, macro, signal, special or pin shape | R20, 8f2bf02 | met |
| Insertion delay | 600 ps `clk_dsp`, 720 ps `clk_div2` | 608.8 ps (`u_part5`), 614.1 ps (flat, late arrival at SS) | R22, bb05b38 | `clk_dsp` missed |
| Skew | 100 ps per domain | `clk_dsp` 476.6 (the partitions alone 61.5; the divider register is clocked early by design), `clk_div2` 130.6, `pclk` 383.7 ps (behind the mux clone) (flat, SS) | R22, bb05b38 | missed |
| Hold-fix cells | under 8% partition, 10% top | partition 0.35%, top 6.40% (both modes) after routing and the ECO | R8, R22 (bb05b38) | met |
| SLVT share | at most 35% per level | partition 7.7%, top 5.0% | R8, R22 (bb05b38) | met |
| Static IR drop | 2% per rail (0.8% + 1.2%) | partition 0.47% VDD, 0.50% VSS; top 1.03% VDD, 0.58% VSS; sum 1.500% and 1.080% (`make ir-sum`) | R8, R22 (bb05b38) | met |
| Coverage | 90% lines and branches | partition 100/100%, top 100/99.5% | R8, c8e4b72 | met |
| Mutants | 85% of 30, 70% of 20 control | partition 30/30, 20/20; top 29/30, 16/20 | `signoff --only mutants`, partition 350ec96, top 385de29 | met |

## RTL freeze

RTL is frozen at commit c8e4b72. At freeze the partition synthesizes to 27,566 cells (4,237 um²) and the
top to 31,616 cells (4,112 um²). The partition's die is 52.974 x 185.220 um with a core of 50.814 x
183.060 um, and the top's die was 459.918 x 249.210 um with a core of 457.758 x 247.050 um. The band
under the SRAMs was widened after freeze (R15), so the top's die is now 459.918 x 253.800 um. After
freeze an RTL change needs a reason from a report, a review or a failing test.

## Closed and open

Closed: the specification and review table, with the review of the eight changes since the plan
(`doc/design_review.rst`, section 3); the reference models; the RTL of both levels, now frozen; both
benches with coverage and mutants passing, the top bench checking from its ports that the reference words
hold still while the correlator may be enabled, and a proof of the same at the correlator's own
synchronized enable (`make proof-reference`); the four-state and scan shift simulations; the constraints
of both levels in both modes; the partition, which gives `SIGNOFF PASS` in a whole run (R8, R16); the
top's clock tree of the plan, with hold repaired one corner a session after the tree and after global
route in both modes; a converged top placement and a global route with no overflow (R15 to R20); the
top's detailed route, which passed sign-off's routing check in R19 and its LVS check in R19 and R20, with its keep-out free of
cells and shapes; a post-route ECO, one corner and mode a session, that keeps off the clock network
(R20), with a last FF hold stage after which sign-off and the flat run meet hold in both modes at every
corner (R21); the top's equivalence, RTL, crossing, DRC and LVS checks; the utilization, channel, keep-out, SLVT
and hold-fix targets at both levels (R8, R20); the top's static IR drop (1.03% on VDD and 0.58% on VSS in R22
against 1.2%, with M5 straps every 5.4 um) and the two levels' sum (1.500% and 1.080% in R22).

Open:

- R23 (commit d2bc3ba) is not finished: ECO sessions 2 to 5, the final stage and sign-off had not ended
  when this was written. Its detailed route left 17 violations in a cluster of about 59 read-chain AO21
  gates east of SRAM 4, and the first ECO session's route (FF hold -28.2 to +0.3 ps, 365 cells) left
  78 spread over the die;
- R22 (commit bb05b38, sign-off `SIGNOFF OPEN`): setup -27.4 ps at SS on 4 endpoints in `u_fine.u_select`;
  FF hold -2.5 ps on one scan path; the tree builder cloned the `pclk` clock mux, and its clone gives
  651.6 ps of clock slew at TT on 77 pins, 152 slew misses at SS and one capacitance miss; port-register
  skew 80.3 ps at SS against 50, since the exit latches were balanced at their rising edge and open on
  the falling edge; 1 routing violation against the keep-out's obstruction. In the flat run (`make
  flat-timing`, on R22's sign-off outputs) `clk_dsp` insertion is 608.8 ps against 600, `clk_dsp` skew
  476.6 ps (the partitions alone 61.5 ps; the divider register, clocked early by design, is 132.1 ps),
  `clk_div2` skew 130.6 ps and `pclk` skew 383.7 ps against 100; `make ir-sum`, `make targets` and
  `make scan-shift-top` (32 chains, 0 wrong) pass on it. The items below are R21's or older;
- (R21) setup at SS misses by 97.8 ps on 17 endpoints (R21; R19 245.6 ps on 113), the read chains from
  SRAM 7, the SRAM farthest east. The global route now repairs setup (to +31.8 ps on its estimates), but
  the extraction after the detailed route gave -98.6 ps. The placer put 42 of the 256 gates that join
  the east and west read buses below the space above the keep-out, where the design specification puts
  them, so those bits' east bus crosses above the keep-out and back down (CR-12). The gates are to be
  placed with the read registers before global placement (`runs/r11_top_grid.rst`);
- routing: 3 spacing violations between signal wires and the keep-out's routing obstruction at its edges,
  left by the ECO's routes (R21; none in R19);
- the top's whole sign-off run gives `SIGNOFF OPEN` (R21), with each open check listed in
  `signoff/pending`;
- slew: 98 pins over the limit at SS (R20; 242 in R19), the worst the select inputs of the two clock muxes
  (0.542 ns), behind `scan_mode`, which both modes hold by case analysis so that no repair reaches it;
  `scan_en`'s fanout is now repaired with its case lifted (CR-13);
- the partition's FF view is about 44 ps optimistic for hold on its inputs from top registers: on R16
  it gave +32.0 ps where the flat run gave -12.2 ps on `cfg_thresh` paths into partitions 0, 2 and 3.
  The ECO's FF sessions hold the partitions' clock pins to 55 ps of hold uncertainty, and the flat run
  of R21 meets hold at FF (+1.1 ps); the view itself is not corrected;
- clocks: the port-register skew is 148 ps against 50 (R20; 134 ps in R19): the scan exit latches stand
  at the top of their columns, the latest leaves of their capture branch, 102 to 116 ps after the mean
  of the top's `clk_dsp` registers already at global route; they need a branch of their own. Clock slew
  at TT is 147.5 ps on 2 pins against 60 (615 ps on 74 `pclk` pins in R19, behind the mux clone).
  The flat `clk_dsp` skew is 557.7 ps and its insertion 696.4 ps against 600 (R20); `clk_div2` skew
  (94.1 ps) and `pclk` skew (63.1 ps) now meet 100 ps;
- the partition view's clock-tree insertion lies about 60 ps below the in-context tree, so the delay
  pads balance the partitions against the top branch with that error;
- capture flops are assigned to column branches by where they are placed, not by subcarrier;
- the `pclk` tree's gated branches are not balanced with its free branch;
- flat timing: shift mode cannot be timed through the reference registers' clock gates in OpenSTA, whose
  gates pass no rising edge with the test enable held at 1, so its 1,024 scan inputs are reported as
  untimed;
- a header whose plateau splits at its edge can give a detection 11 symbols off, outside the fine
  search (7 of 7,600 headers in the partition bench over 100 seeds);
- the top's surviving mutants (one in the draw of 30, four in the control draw) change nothing at the
  top's ports. Two are redundant clears (the partition's delay line at the enable, whose stale sums
  leave the history exactly, and the fine fetch's capture flag, which the next start resets before any
  use). The other three only change positions whose window straddles a partition's enable, and a
  detection there comes long before the 64th word that a freeze needs. The partition bench catches
  those three at its own ports;
- the reference words' write lock holds after an APB reset only through the clock ratio. The reset
  also clears the busy synchronizer, so a write can complete two `pclk` edges after it. The proof
  assumes at least two `clk_div2` edges between `pclk` edges, and fails with one, so the margin at the
  specified clocks is about two. The proof also assumes an APB3 master that holds its address and
  controls through the access, models the clock gate as a latch and an AND, and covers the functional
  mode only;
- `METRIC_POS` was chosen against the estimate on synthesized rather than placed counts (CR-1);
- `make signoff` has not been run end to end as one command from a clean checkout. R20 rebuilt both
  levels from an empty build folder in the checkout of 8f2bf02, stage by stage (`make final views` for
  the partition, `make final LEVEL=acq_top`), and R21 ran `make final LEVEL=acq_top` on 6d64f92, which
  reran only the new FF hold stage and the final stage. The sign-off runs, `make targets`, `make ir-sum`,
  `make flat-timing` and `make scan-shift-top` were run on R21 (the partition's sign-off on R20). The
  scan shift passes through all 32 chains (52,816 flops) of R21's final netlist.
