# Tuxford-ACQ

Tuxford-ACQ is the training-sequence acquisition correlator of a coherent transponder DSP, in ASAP7 at
1.0 GHz. Eight hardened partitions (`acq_part`, `u_part0` to `u_part7`) each take one digital subcarrier,
dual-polarization, eight symbols a cycle, and find the coarse position of the training symbol. The top level
(`acq_top`) keeps the last 64 words of each subcarrier in its own SRAM, freezes it on a detection, and a
shared fine correlator on `clk_div2` returns the 2x2 mixing matrix, the swap and conjugation flags and the
fine timing offset, on a valid and ready result port and in APB3 registers.

![Routed top level: eight partitions above the SRAM strip, keep-out at the middle of the south edge](runs/acq_top_layout.png)

The picture is the routed top of run R19 (commit ebdb5f7). `make final LEVEL=acq_top` writes it as
`build/acq_top/reports/layout.png`, from which it was copied.

The design is **not signed off**. The partition gives `SIGNOFF PASS` in a whole sign-off run (R8, and
again with the same figures in R16). The top's whole sign-off run on R19 gives `SIGNOFF FAIL`, with
22 checks passed and 4 open (IR, slack, clocks, electrical); routing, DRC and LVS reported a fail
only for their pending rows, which are no longer needed and were removed. Routing and LVS now pass: with the rows cut out of the keep-out's corridors and a 4 um
turning zone above it, the detailed route ends with one violation and the ECO's routes with none, against
792 in R16. Hold is met in both modes at every corner. Setup misses by 245.6 ps at SS on 113 endpoints,
the read chains from SRAM 7, which the post-route ECO made worse (R16: -6.3 ps on one endpoint).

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
planted fault. A run from a clean clone of commit 0ac5aa8 with an empty HOME passed in 25 minutes.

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
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 26 checks | R8, 8b77620 | met |
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`, 22 checks passed, 4 open (IR, slack, clocks, electrical); routing, DRC and LVS pass | R19, ebdb5f7 | open |
| Partition setup and hold | no violation, both modes, SS and FF | +14.1 ps, +3.0 ps (signoff) | R8, 8b77620 | met |
| Top setup and hold | no violation, both modes, SS and FF | func setup -245.6 ps at SS (113 endpoints, read chains from SRAM 7); hold met in both modes at SS, TT and FF (signoff) | R19, ebdb5f7 | setup missed, hold met |
| Hold in every mode and corner, flat | no violation | func SS +11.5 ps, FF +0.6 ps; shift SS +16.1 ps, FF +0.6 ps; capture bus +70.2 ps at FF (estimate) | R19, ebdb5f7 | met |
| Top routing | no overflow, no violation | global route 0 overflow; 1 router violation after 11 detailed route rounds, 0 after the ECO; sign-off routing and LVS pass | R19, ebdb5f7 | met |
| Utilization, partition | 58% | 56.2% routed | R8, 8b77620 | met |
| Utilization, top | 52% | 49.85% routed | R19, ebdb5f7 | met |
| Channels | at most 12 um | 3.186 um | R19, ebdb5f7 | met |
| Keep-out free of cells and M1 to M7 | none inside | no cell, macro, signal, special or pin shape | R19, ebdb5f7 | met |
| Insertion delay | 600 ps `clk_dsp`, 720 ps `clk_div2` | 682.6 ps, 606.9 ps (flat, late arrival at SS) | R19, ebdb5f7 | `clk_dsp` missed |
| Skew | 100 ps per domain | `clk_dsp` 516.3, `clk_div2` 104.5, `pclk` 334.1 ps (flat, SS) | R19, ebdb5f7 | missed |
| Hold-fix cells | under 8% partition, 10% top | partition 0.35%, top 6.95% (both modes) after routing and the ECO | R8, R19 (ebdb5f7) | met |
| SLVT share | at most 35% per level | partition 7.7%, top 4.8% | R8, R19 (ebdb5f7) | met |
| Static IR drop | 2% per rail (0.8% + 1.2%) | partition 0.47% VDD, 0.50% VSS; top 1.56% VDD, 1.66% VSS; sum 2.03% and 2.16% (`make ir-sum`) | R8, R19 (ebdb5f7) | missed |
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
route in both modes; a converged top placement and a global route with no overflow (R15 to R19); the
top's detailed route, which passes sign-off's routing and LVS checks (R19), with its keep-out free of
cells and shapes; a post-route ECO, one corner and mode a session, after which sign-off and the flat run
meet hold in both modes at every corner (R19); the top's equivalence, RTL and crossing checks; the
utilization, channel, keep-out, SLVT and hold-fix targets at both levels (R8, R19).

Open:

- setup at SS misses by 245.6 ps on 113 endpoints (R19), the read chains from SRAM 7, the SRAM farthest
  east. They missed by 110.5 ps after the detailed route, and the ECO's SS session made them worse: its
  slew and setup repair works on estimated parasitics for the nets it changes, and it cloned the `pclk`
  clock mux. The ECO must keep off the clock network and re-time on extracted parasitics
  (`runs/r10_top_rows.rst`);
- the top's whole sign-off run gives `SIGNOFF FAIL` (R19), with each open check listed in
  `signoff/pending`;
- slew: 242 pins over the limit at SS after the ECO (205 before its SS session), the worst at the clone
  of the `pclk` clock mux (1.263 ns);
- the top's static drop is 1.56% on VDD and 1.66% on VSS against its 1.2% share (R19; 1.28% and 1.34%
  in R16): the worst nodes are clock buffers at rail ends, a capture clock buffer in the rows between
  the SRAM tops and the partition row beside SRAM 4, and a `clk_dsp` trunk buffer at the east end of the
  band rows under SRAM 3, where the corridor rows are now cut;
- the partition's FF view is about 44 ps optimistic for hold on its inputs from top registers: on R16
  it gave +32.0 ps where the flat run gave -12.2 ps on `cfg_thresh` paths into partitions 0, 2 and 3.
  The ECO's FF sessions hold the partitions' clock pins to 55 ps of hold uncertainty, and the flat run
  of R19 meets hold (+0.6 ps at FF); the view itself is not corrected;
- clocks: the exit lockup latches now take their column's capture branch, and the port-register skew
  fell from 194 to 134 ps against 50 (R19). The flat `clk_dsp` skew is 516.3 ps and its insertion
  682.6 ps against 600, `clk_div2` skew 104.5 ps against 100, and the clone of the `pclk` clock mux
  puts the `pclk` skew at 334.1 ps and its clock slew at 615 ps against 60;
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
- `make signoff` has not been run end to end as one command from a clean checkout. R19 rebuilt the
  top from synthesis through `make final LEVEL=acq_top` (in a folder of its own, then moved to
  `build/acq_top`) on the partition of R16, and the sign-off run, `make targets`, `make ir-sum` and
  `make flat-timing` and `make scan-shift-top` were run on it. The scan shift passes through all 32
  chains (52,816 flops) of R19's final netlist.
