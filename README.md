# Tuxford-ACQ

Tuxford-ACQ is the training-sequence acquisition correlator of a coherent transponder DSP, in ASAP7 at
1.0 GHz. Eight hardened partitions (`acq_part`, `u_part0` to `u_part7`) each take one digital subcarrier,
dual-polarization, eight symbols a cycle, and find the coarse position of the training symbol. The top level
(`acq_top`) keeps the last 64 words of each subcarrier in its own SRAM, freezes it on a detection, and a
shared fine correlator on `clk_div2` returns the 2x2 mixing matrix, the swap and conjugation flags and the
fine timing offset, on a valid and ready result port and in APB3 registers.

![Routed top level: eight partitions above the SRAM strip, keep-out at the middle of the south edge](runs/acq_top_layout.png)

The picture is the routed top of run R16 (commit ea59d69). `make final LEVEL=acq_top` writes it as
`build/acq_top/reports/layout.png`, from which it was copied.

The design is **not signed off**. The partition gives `SIGNOFF PASS` in a whole sign-off run (R8, and
again with the same figures in R16). The top's whole sign-off run on R16 gives `SIGNOFF FAIL`, with 20
checks passed and 7 open. Sign-off meets the top's functional hold at every corner, setup misses by
6.3 ps on one endpoint, and 792 router violations are left, 751 of them within 6 um of the keep-out's two
top corners. Those violations are the cause of the open routing, DRC and LVS checks and of the keep-out
miss.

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
planted fault. A run from a clean clone of commit 74ef692 passed in 22 minutes.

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
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`, 20 checks passed, 7 open (routing, DRC, LVS, IR, slack, clocks, electrical) | R16, ea59d69 | open |
| Partition setup and hold | no violation, both modes, SS and FF | +14.1 ps, +3.0 ps (signoff) | R8, 8b77620 | met |
| Top setup and hold | no violation, both modes, SS and FF | func setup -6.3 ps at SS (1 endpoint), -12.0 ps at 4 `scan_out` ports; func hold met; shift hold -16.4 ps at FF (signoff) | R16, ea59d69 | missed |
| Hold in every mode and corner, flat | no violation | func SS +3.2 ps, FF -12.2 ps (7 endpoints); shift SS -5.8 ps, FF -16.4 ps; capture bus +69.2 ps at FF (estimate); the FF misses are 7 configuration paths from the top's `cfg_thresh` registers into partitions 0, 2 and 3, where the partition's FF view is about 44 ps optimistic, so sign-off passes them | R16, ea59d69 | missed |
| Top routing | no overflow, no violation | global route 0 overflow after 11 rounds; 792 router violations after 10 detailed route rounds and the ECO | R16, ea59d69 | missed |
| Utilization, partition | 58% | 56.2% routed | R8, 8b77620 | met |
| Utilization, top | 52% | 49.4% routed | R16, ea59d69 | met |
| Channels | at most 12 um | 3.186 um | R16, ea59d69 | met |
| Keep-out free of cells and M1 to M7 | none inside | no cell, 4 signal wire shapes at its top edge | R16, ea59d69 | missed |
| Insertion delay | 600 ps `clk_dsp`, 720 ps `clk_div2` | 711.6 ps, 599.5 ps (flat, late arrival at SS) | R16, ea59d69 | `clk_dsp` missed |
| Skew | 100 ps per domain | `clk_dsp` 589.8, `clk_div2` 79.5, `pclk` 131.0 ps (flat, SS) | R16, ea59d69 | `clk_div2` met, others missed |
| Hold-fix cells | under 8% partition, 10% top | partition 0.35%, top 4.00% (both modes) after routing and the ECO | R8, R16 (ea59d69) | met |
| SLVT share | at most 35% per level | partition 7.7%, top 4.7% | R8, R16 (ea59d69) | met |
| Static IR drop | 2% per rail (0.8% + 1.2%) | partition 0.47% VDD, 0.50% VSS; top 1.28% VDD, 1.34% VSS; sum 1.75% and 1.84% (`make ir-sum`) | R8, R16 (ea59d69) | sum met, top share missed |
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
route; a converged top placement and a global route with no overflow (R15, R16); a post-route timing
ECO, one corner a session, after which sign-off meets functional hold at every corner (R16); the top's
equivalence, RTL and crossing checks; the two levels' summed IR drop (`make ir-sum`, R16).

Open:

- the top's routing. The detailed route of R16 stalls near 730 violations after its fourth round, and
  the ECO's bounded routes leave 792, nearly all at the keep-out's top corners, where every net that
  climbs a corridor turns. Reserving tracks there for the global router gave 733 overflow (R17) and was
  dropped. Demand must be taken away from the corners, for example by starting the fixed read registers
  higher above the keep-out (`runs/r09_top_route.rst`);
- the top's whole sign-off run gives `SIGNOFF FAIL` (R16), with each open check listed in
  `signoff/pending`;
- the ECO repairs the functional mode only, so shift-mode hold misses by up to 16.4 ps at FF on the
  configuration and held-result crossings, and the slew misses (124 pins at SS) are not repaired after
  global route;
- the own flat run of R16 finds 7 configuration paths from the top's `cfg_thresh` registers into the
  `thresh` registers of partitions 0, 2 and 3 that miss hold by up to 12.2 ps at FF, where sign-off
  finds none. Sign-off times them on the partition's FF view, which gave +32.0 ps where the flat run
  gave -12.2 ps, so the view is about 44 ps optimistic on these inputs. The ECO now holds the
  partitions' clock pins to 55 ps of hold uncertainty at FF; the view itself is not corrected;
- the scan exit lockup latches put the port-register skew at 194 ps against 50, and set the flat
  `clk_dsp` insertion (711.6 ps against 600);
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
- `make signoff` has not been run end to end as one command from a clean checkout. In R16 every stage
  was rebuilt on a new machine from an empty build folder through its own make target, and the sign-off
  runs, `make targets`, `make ir-sum`, `make flat-timing` and the scan shift simulations were run on the
  results.
