# Tuxford-ACQ

Tuxford-ACQ is the training-sequence acquisition correlator of a coherent transponder DSP, in ASAP7 at
1.0 GHz. Eight hardened partitions (`acq_part`, `u_part0` to `u_part7`) each take one digital subcarrier,
dual-polarization, eight symbols a cycle, and find the coarse position of the training symbol. The top level
(`acq_top`) keeps the last 64 words of each subcarrier in its own SRAM, freezes it on a detection, and a
shared fine correlator on `clk_div2` returns the 2x2 mixing matrix, the swap and conjugation flags and the
fine timing offset, on a valid and ready result port and in APB3 registers.

![Routed top level: eight partitions above the SRAM strip, keep-out at the middle of the south edge](runs/acq_top_layout.png)

The picture is the routed top of run R11 (commit ab5dde8). `make final LEVEL=acq_top` writes it as
`build/acq_top/reports/layout.png`, from which it was copied.

The design is **not signed off**. The partition gives `SIGNOFF PASS` in a whole sign-off run (R8). The
top's whole sign-off run (R11) gives `SIGNOFF FAIL`. Its global route now leaves 674 overflow after 25
rounds (R14, commit 48ad566), down from 5,713 (R11), since routing corridors were opened beside the
keep-out. Its detailed route still had 8,149 violations after two rounds and was stopped, so the top's
GDS and sign-off run on the new floorplan are the next results.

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
planted fault. A run from a clean clone of commit 21db33e passed in 20 minutes.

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
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`, 18 checks passed, 11 failed (routing, DRC, LVS, IR, slack, clocks, electrical, crossings, rtl, and structure and equiv, which pass with the entries added since) | R11, ab5dde8 | open |
| Partition setup and hold | no violation, both modes, SS and FF | +14.1 ps, +3.0 ps (signoff) | R8, 8b77620 | met |
| Top setup and hold | no violation, both modes, SS and FF | setup -424 ps, hold -150 ps at SS (signoff) | R11, ab5dde8 | missed |
| Hold in every mode and corner, flat | no violation | func SS -150.3 ps, FF -84.3 ps; shift SS -48.3, FF -68.8 ps; capture bus +68.2 ps at FF (estimate) | R11, ab5dde8 | missed |
| Top routing | no overflow, no violation | global route 674 overflow after 25 rounds; detailed route 8,149 router violations after two rounds, stopped (R14, 48ad566) | R14 | missed |
| Utilization, partition | 58% | 56.2% routed | R8, 8b77620 | met |
| Utilization, top | 52% | 52.2% routed | R11, ab5dde8 | missed by 0.2 points |
| Channels | at most 12 um | 3.186 um | R11, ab5dde8 | met |
| Keep-out free of cells and M1 to M7 | none inside | no cell, 348 signal wire shapes | R11, ab5dde8 | missed |
| Insertion delay | 600 ps `clk_dsp`, 720 ps `clk_div2` | 660.1 ps, 700.0 ps (flat, late arrival at SS) | R11, ab5dde8 | `clk_dsp` missed |
| Skew | 100 ps per domain | `clk_dsp` 511.9, `clk_div2` 139.4, `pclk` 280.7 ps (flat, SS) | R11, ab5dde8 | missed |
| Hold-fix cells | under 8% partition, 10% top | partition 0.35%, top 3.75% (both modes) after routing (R11); 3.54% after the tree in R14 | R8, R11, R14 | met |
| SLVT share | at most 35% per level | partition 7.7%, top 4.8% | R8, R11 | met |
| Static IR drop | 2% per rail (0.8% + 1.2%) | partition 0.47% VDD, 0.50% VSS; top 3.72% VDD, 2.88% VSS; sum 4.20% and 3.38% (`make ir-sum`) | R8, R11 | missed (top) |
| Coverage | 90% lines and branches | partition 100/100%, top 100/99.5% | R8, c8e4b72 | met |
| Mutants | 85% of 30, 70% of 20 control | partition 30/30, 20/20 (`signoff --only mutants` with the 172-position plateau run); top 29/30, 16/20 (385de29) | see result | met |

## RTL freeze

RTL is frozen at commit c8e4b72. At freeze the partition synthesizes to 27,566 cells (4,237 um²) and the
top to 31,616 cells (4,112 um²). The partition's die is 52.974 x 185.220 um with a core of 50.814 x
183.060 um, and the top's die is 459.918 x 249.210 um with a core of 457.758 x 247.050 um. After freeze an
RTL change needs a reason from a report, a review or a failing test.

## Closed and open

Closed: the specification and review table, with the review of the eight changes since the plan
(`doc/design_review.rst`, section 3); the reference models; the RTL of both levels, now frozen; both
benches with coverage and mutants passing, the top bench checking from its ports that the reference words
hold still while the correlator may be enabled, and a proof of the same at the correlator's own
synchronized enable (`make proof-reference`); the four-state and scan shift simulations; the constraints
of both levels in both modes; the partition, which gives `SIGNOFF PASS` in a whole run (R8); the top's
clock tree of the plan, with hold repaired one corner a session after the tree and after global route;
routing corridors beside the keep-out (R14: 674 overflow after 25 global route rounds, against 5,713).

Open:

- the top's routing. The global route of R14 leaves 674 overflow (315 on M4) at the corridors' upper ends,
  at SRAM 4's pin edge under the partition row and between the read registers and SRAM 4. Its detailed
  route had 8,149 violations after two rounds, mostly end-of-line keep-outs and shorts on M2 to M4, where
  the top reserves far less for the global router than the partition. With the partition's reserves the
  global route left 5,418 overflow, so the strip needs more horizontal room or reserves set by region
  (`runs/r07_top_corridors.rst`). No GDS or sign-off run was made on R14, so R11's sign-off figures below
  still stand;
- the top's whole sign-off run gives `SIGNOFF FAIL` (R11), with each failing check listed in
  `signoff/pending`;
- setup of the read chain: on R14's global route the select register to the read register misses by
  415.4 ps at SS through the chain of AND-OR stages, and repair on the overflowing route made no pass
  in 20 minutes (design review, CR-3);
- the capture word registers' clock: the tree puts them 25.9 ps ahead of the read register, but on the
  global route they were 67 ps late at SS and needed hold cells (CR-2);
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
- `make signoff` has not been run end to end from a clean checkout.
