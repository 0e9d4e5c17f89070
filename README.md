# Tuxford-ACQ

Tuxford-ACQ is the training-sequence acquisition correlator of a coherent transponder DSP, in ASAP7 at
1.0 GHz. Eight hardened partitions (`acq_part`, `u_part0` to `u_part7`) each take one digital subcarrier,
dual-polarization, eight symbols a cycle, and find the coarse position of the training symbol. The top level
(`acq_top`) keeps the last 64 words of each subcarrier in its own SRAM, freezes it on a detection, and a
shared fine correlator on `clk_div2` returns the 2x2 mixing matrix, the swap and conjugation flags and the
fine timing offset, on a valid and ready result port and in APB3 registers.

![Routed top level: eight partitions above the SRAM strip, keep-out at the middle of the south edge](runs/acq_top_layout.png)

The picture is the routed top of run R23 (commit d2bc3ba). `make final LEVEL=acq_top` writes it as
`build/acq_top/reports/layout.png`, from which it was copied.

The design is **not signed off**. The partition gives `SIGNOFF PASS` in a whole sign-off run (R8, and
again with the same figures in R16 and R20). The top's last whole sign-off run, on R23 (commit d2bc3ba,
run at 2836f98), gives `SIGNOFF FAIL`: 25 checks passed, three are open (slack, clocks, electrical) and
the routing check failed only on a stale pending row for R22's routing violation. With that row removed,
the routing check passes on its own (`signoff run --only routing`); the whole run was not repeated. R23
meets hold in both modes at SS, TT and FF, routes with no violation, and its port skew passes. Its misses:
setup -3.6 ps at SS on one read-chain endpoint from SRAM 7; 20 slew misses at SS, the worst on buffers
that the ECO's second session inserted across SRAM 4; clock slew 119.9 ps at TT on one `clk_div2` leaf
whose sinks lie on both sides of SRAM 4; and in the flat run `clk_dsp` insertion 608.4 ps against 600
and `pclk` skew 199.4 ps against 100 (`runs/r13_top_clock_network.rst`). DRC, LVS and static IR pass.

R23's extraction gave 21 to 27% more signal wire delay than the estimates on which the flow repaired
before the detailed route (setup +31.7 ps estimated, -45.0 ps extracted). R24 (commit 5a59134) scales the
top's signal wire capacitance in every estimate by 1.2 (`make rc-correlation` gives the figures). Its
extraction after the detailed route and the first ECO session reads setup -3.5 ps on one endpoint at SS
and hold +8.3 ps, and its detailed route ends with 4 violations (R23: 17). R24's ECO was still running
when these lines were written, and it is not signed off (`runs/r14_top_rc_correlation.rst`).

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
planted fault. A run from a clean clone of commit 245d687 with an empty HOME passed in about 26 minutes,
with a flow run of R24 beside it, and CI's own run on 2836f98 passed in 1,433 s. `make rc-correlation`
is outside CI.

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
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`, 25 checks passed, 3 open (slack, clocks, electrical), routing failed on a stale pending row only (passes alone with the row removed); IR, DRC and LVS pass | R23, d2bc3ba (run at 2836f98) | open |
| Partition setup and hold | no violation, both modes, SS and FF | +14.1 ps, +3.0 ps (signoff) | R8, 8b77620 | met |
| Top setup and hold | no violation, both modes, SS and FF | func setup -3.6 ps at SS (1 endpoint, `u_sram7` read data bit 112); hold met, +4.9 ps worst (signoff) | R23, d2bc3ba | setup missed |
| Hold in every mode and corner, flat | no violation | func SS +17.7 ps, FF +3.0 ps; shift SS +22.4 ps, FF +3.0 ps; capture bus +69.5 ps at FF (estimate) | R23, d2bc3ba (`make flat-timing`) | met |
| Top routing | no overflow, no violation | global route 0 overflow; 17 router violations after the detailed route, 78 and 614 after the first two ECO sessions, none after the third and the fifth; sign-off's routing check passes; LVS and DRC pass | R23, d2bc3ba | met |
| Utilization, partition | 58% | 56.2% routed | R8, 8b77620 | met |
| Utilization, top | 52% | 49.47% routed | R23, d2bc3ba | met |
| Channels | at most 12 um | 3.186 um | R20, 8f2bf02 | met |
| Keep-out free of cells and M1 to M7 | none inside | no cell, macro, signal, special or pin shape | R20, 8f2bf02 | met |
| Insertion delay | 600 ps `clk_dsp`, 720 ps `clk_div2` | 608.4 ps (`u_part5`), 570.3 ps (flat, late arrival at SS) | R23, d2bc3ba | `clk_dsp` missed |
| Skew | 100 ps per domain | `clk_dsp` 498.9 (the partitions alone 70.8, their means 50 apart; the divider register is clocked early by design), `clk_div2` 94.8, `pclk` 199.4 ps (flat, SS) | R23, d2bc3ba | `clk_dsp`, `pclk` missed |
| Hold-fix cells | under 8% partition, 10% top | partition 0.35%, top 3.71% (both modes) after routing and the ECO | R8, R23 (d2bc3ba) | met |
| SLVT share | at most 35% per level | partition 7.7%, top 5.4% | R8, R23 (d2bc3ba) | met |
| Static IR drop | 2% per rail (0.8% + 1.2%) | partition 0.47% VDD, 0.50% VSS; top 0.96% VDD, 0.56% VSS; sum 1.436% and 1.063% (`make ir-sum`) | R8, R23 (d2bc3ba) | met |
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
of both levels in both modes; the partition, which gives `SIGNOFF PASS` in a whole run (R8, R16, R20);
the top's clock tree of the plan, with hold repaired one corner a session after the tree and after global
route in both modes, the `pclk` mux kept whole and the clock network dont-touch from the tree stage on
(R23); a converged top placement and a global route with no overflow (R15 to R23); the top's detailed
route and ECO routes, which pass sign-off's routing check (R19, R23), with its keep-out free of cells
and shapes; a post-route ECO, one corner and mode a session, that keeps off the clock network, with a
last FF hold stage, after which sign-off and the flat run meet hold in both modes at every corner (R21,
R23); port-register skew (R23); `clk_div2` skew and insertion in the flat run (R23); the top's
equivalence, RTL, crossing, DRC and LVS checks; the utilization, channel, keep-out, SLVT and hold-fix
targets at both levels (R8, R23); the top's static IR drop (0.96% on VDD and 0.56% on VSS in R23 against
1.2%, with M5 straps every 5.4 um) and the two levels' sum (1.436% and 1.063% in R23).

Open:

- the top is not signed off. R23's whole run (commit d2bc3ba) gives `SIGNOFF FAIL`, only on the stale
  routing row, which is now removed; its open checks are in `signoff/pending`:
  - setup -3.6 ps at SS on one endpoint, `u_sram7.u_ram/rd_out[112]` to `rd_data[112]_reg` (an estimate,
    on the SRAM's typical-only view);
  - 20 slew misses at SS (7 at TT, 5 at FF; R22 152), the worst (0.474 ns) on BUFx2 and BUFx3 buffers
    that the ECO's second session inserted 68 and 80 um from their loads, across SRAM 4. On a routed
    database `repair_design` has no parasitics for the nets that it makes (EST-0027, wire load models
    with no wire), so it sizes their buffers for short nets; the same session took setup from -45.0 to
    -219.6 ps through such a buffer on a net round the keep-out, and the fifth session won it back to
    -3.6 ps. Setting the routed or placement source for that repair was tried outside the flow and not
    taken in (RSZ-0074 with the routed source);
  - clock slew 119.9 ps at TT against 60 on the 6 far sinks of `clknet_leaf_84_clk_div2`, a leaf whose
    BUFx8 stands east of SRAM 4 and whose sinks reach west of it;
- flat run of R23: `clk_dsp` insertion 608.4 ps at `u_part5` against 600. The partitions' mean
  arrivals lie 50 ps apart after routing (548.4 ps at `u_part1` to 598.7 ps at `u_part5`), so balancing
  the partitions with each other, not only within each column, would bring the latest near 560 ps.
  `clk_dsp` skew is 498.9 ps, since the divider register is clocked early by design (109.5 ps);
  `pclk` skew is 199.4 ps against 100, from `u_apb.shadow_q[117]_reg` to the lockup latch `lockup_7_45`;
- R24 (commit 5a59134), the first run with the correlated estimates, had reached its ECO's third
  session when these lines were written; it has no sign-off yet. Its second session took setup from
  -3.5 to -30.3 ps and slew misses from 5 to 16 with its own repair and route (R23: -45.0 to -219.6 ps),
  so that repair, on its 20% margin, costs more than it mends (CR-17);
- routing: R23's and R24's detailed routes leave their violations in one spot east of SRAM 4 (17 and
  3), where the read-chain gates of SRAM 4 meet the chain from SRAM 5; the ECO routes cleared them;
- the partition's FF view is about 44 ps optimistic for hold on its inputs from top registers: on R16
  it gave +32.0 ps where the flat run gave -12.2 ps on `cfg_thresh` paths into partitions 0, 2 and 3.
  The ECO's FF sessions hold the partitions' clock pins to 55 ps of hold uncertainty, and the flat run
  of R23 meets hold at FF (+3.0 ps); the view itself is not corrected;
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
  levels from an empty build folder, stage by stage; R23 ran `make final LEVEL=acq_top` from the
  floorplan (its ECO stage once stopped and started again), and R24 `make final LEVEL=acq_top` in a
  separate build folder, which rebuilt the partition first (byte for byte the same database and netlist)
  since `flow/common.tcl` changed. The sign-off run, `make targets`, `make ir-sum`, `make flat-timing` and
  `make scan-shift-top` (32 chains, 52,816 flops, 0 wrong) were run on R23, the partition's sign-off on
  R20.
