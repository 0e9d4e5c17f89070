# Tuxford-ACQ

Tuxford-ACQ is the training-sequence acquisition correlator of a coherent transponder DSP, in ASAP7 at
1.0 GHz. Eight hardened partitions (`acq_part`, `u_part0` to `u_part7`) each take one digital subcarrier,
dual-polarization, eight symbols a cycle, and find the coarse position of the training symbol. The top level
(`acq_top`) keeps the last 64 words of each subcarrier in its own SRAM, freezes it on a detection, and a
shared fine correlator on `clk_div2` returns the 2x2 mixing matrix, the swap and conjugation flags and the
fine timing offset, on a valid and ready result port and in APB3 registers.

![Routed top level: eight partitions above the SRAM strip, keep-out at the middle of the south edge](runs/acq_top_layout.png)

The picture is the routed top of run R24 (commit 5a59134). `make final LEVEL=acq_top` writes it as
`build/acq_top/reports/layout.png`, from which it was copied.

The design is **not signed off**. The partition gives `SIGNOFF PASS` in a whole sign-off run (R8, and
again with the same figures in R16, R20 and R24, the last on its rebuilt GDS). The top's last whole
sign-off run, on R24 (commit 5a59134, run at a2a3e75 with this README's pending rows), gives
`SIGNOFF OPEN`: 27 checks passed and two are open, both listed in `signoff/pending`:

- clocks: clock slew 61.38 ps at TT against 60 on one pin (`u_reset.dsp_released_reg/CLK`);
- electrical: 8 slew misses at SS, the worst (0.443 ns) behind a BUFx2 that the ECO's second session
  inserted 66 um from its load, across SRAM 4.

R24 meets setup (+22.7 ps) and hold (+3.6 ps) in both modes at SS, TT and FF, routes with no violation,
and passes port skew, DRC, LVS and static IR. R24 scales the top's signal wire capacitance in every
estimate by 1.2, since R23's extraction gave 21 to 27% more signal wire delay than the estimates on
which the flow repaired before the detailed route (`make rc-correlation`; `runs/r14_top_rc_correlation.rst`).
The flat run still misses: setup by 0.2 ps on one path out of `u_part5`, `clk_dsp` insertion (617.2 ps
against 600, the partitions 50 ps apart after routing) and `clk_div2` skew (124.8 ps against 100).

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
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`, 27 checks passed, 2 open (clocks: 1 pin at 61.38 ps; electrical: 8 slew misses); IR, DRC and LVS pass | R24, 5a59134 (run at a2a3e75) | open |
| Partition setup and hold | no violation, both modes, SS and FF | +14.1 ps, +3.0 ps (signoff) | R8, 8b77620 | met |
| Top setup and hold | no violation, both modes, SS and FF | setup +22.7 ps, hold +3.6 ps (signoff; R23: -3.6 and +4.9 ps) | R24, 5a59134 | met |
| Hold in every mode and corner, flat | no violation | func SS +7.5 ps, FF +3.0 ps; shift SS +22.4 ps, FF +3.0 ps; capture bus +67.9 ps at FF (estimate); flat setup -0.2 ps on one path out of `u_part5` | R24, 5a59134 (`make flat-timing`) | hold met |
| Top routing | no overflow, no violation | global route 0 overflow; 4 router violations after the detailed route (R23: 17), none after every ECO route; sign-off's routing check passes; LVS and DRC pass | R24, 5a59134 | met |
| Utilization, partition | 58% | 56.2% routed | R8, 8b77620 | met |
| Utilization, top | 52% | 49.74% routed | R24, 5a59134 | met |
| Channels | at most 12 um | 3.186 um | R20, 8f2bf02 | met |
| Keep-out free of cells and M1 to M7 | none inside | no cell, macro, signal, special or pin shape | R20, 8f2bf02 | met |
| Insertion delay | 600 ps `clk_dsp`, 720 ps `clk_div2` | 617.2 ps (`u_part5`), 597.3 ps (flat, late arrival at SS; R23 608.4 and 570.3) | R24, 5a59134 | `clk_dsp` missed |
| Skew | 100 ps per domain | `clk_dsp` 522.0 (the partitions alone 70.9, their means 50 apart; the divider register is clocked early by design), `clk_div2` 124.8, `pclk` 98.1 ps (flat, SS; R23 498.9, 94.8, 199.4) | R24, 5a59134 | `clk_dsp`, `clk_div2` missed |
| Hold-fix cells | under 8% partition, 10% top | partition 0.35%, top 3.64% (both modes) after routing and the ECO | R8, R24 (5a59134) | met |
| SLVT share | at most 35% per level | partition 7.7%, top 4.9% | R8, R24 (5a59134) | met |
| Static IR drop | 2% per rail (0.8% + 1.2%) | partition 0.47% VDD, 0.50% VSS; top 0.96% VDD, 0.58% VSS; sum 1.434% and 1.079% (`make ir-sum`) | R8, R24 (5a59134) | met |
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
of both levels in both modes; the partition, which gives `SIGNOFF PASS` in a whole run (R8, R16, R20, R24);
the top's clock tree of the plan, with hold repaired one corner a session after the tree and after global
route in both modes, the `pclk` mux kept whole and the clock network dont-touch from the tree stage on
(R23); a converged top placement and a global route with no overflow (R15 to R24); the top's detailed
route and ECO routes, which pass sign-off's routing check (R19, R23, R24), with its keep-out free of cells
and shapes; a post-route ECO, one corner and mode a session, that keeps off the clock network, with a
last FF hold stage, after which sign-off and the flat run meet hold in both modes at every corner (R21,
R23, R24); sign-off's setup and hold at every corner (R24), with estimates before the detailed route
correlated to the extraction; port-register skew (R23, R24); `pclk` skew in the flat run (R24); the top's
equivalence, RTL, crossing, DRC and LVS checks; the utilization, channel, keep-out, SLVT and hold-fix
targets at both levels (R8, R24); the top's static IR drop (0.96% on VDD and 0.58% on VSS in R24 against
1.2%, with M5 straps every 5.4 um) and the two levels' sum (1.434% and 1.079% in R24).

Open:

- the top is not signed off. R24's whole run (commit 5a59134) gives `SIGNOFF OPEN`, with two open
  checks in `signoff/pending`:
  - 8 slew misses at SS (5 at TT, 1 at FF; R23 20, R22 152). The worst (0.443 ns) hangs on a BUFx2 that
    the ECO's second session inserted 66 um from its load, across SRAM 4. On a routed database
    `repair_design` has no parasitics for the nets that it makes (EST-0027, wire load models with no
    wire), so it sizes their buffers for short nets (CR-17). In R24 that session, on its 20% slew
    margin, took setup from -3.5 to -30.3 ps and slew misses from 5 to 16 with its own repair and route,
    and the fifth session won them back to +14.4 ps and 8 (R23: -45.0 to -219.6 ps, then -3.6 ps).
    Setting the routed or placement source for that repair was tried outside the flow and not taken in
    (RSZ-0074 with the routed source). Next step: drop that margin, or that repair, in the second
    session;
  - clock slew 61.38 ps at TT against 60 on `u_reset.dsp_released_reg/CLK`, 47 um from its tree buffer
    (R23: 119.9 ps on a `clk_div2` leaf across SRAM 4, gone in R24);
- flat run of R24: setup -0.2 ps on one path out of `u_part5` (`cap_valid_reg` to `coarse[85]_reg`),
  which sign-off, on the partition's view, meets. `clk_dsp` insertion is 617.2 ps at `u_part5` against
  600 (R23 608.4): the partitions' mean arrivals lie 50 ps apart after routing (557.1 ps at `u_part1`
  to 607.6 ps at `u_part5`), so balancing the partitions with each other, not only within each column,
  would bring the latest near 567 ps and take the late launch out of that setup path. `clk_dsp` skew is
  522.0 ps, since the divider register is clocked early by design (95.3 ps). `clk_div2` skew is
  124.8 ps against 100 (R23 94.8), to the lockup latch `lockup_30_132`;
- routing: R23's and R24's detailed routes leave their violations in one spot east of SRAM 4 (17 and
  3), where the read-chain gates of SRAM 4 meet the chain from SRAM 5; the ECO routes cleared them;
- the partition's FF view is about 44 ps optimistic for hold on its inputs from top registers: on R16
  it gave +32.0 ps where the flat run gave -12.2 ps on `cfg_thresh` paths into partitions 0, 2 and 3.
  The ECO's FF sessions hold the partitions' clock pins to 55 ps of hold uncertainty, and the flat run
  of R24 meets hold at FF (+3.0 ps); the view itself is not corrected;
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
  since `flow/common.tcl` changed. The sign-off runs of both levels, `make targets`, `make ir-sum`,
  `make flat-timing` and `make scan-shift-top` (32 chains, 52,816 flops, 0 wrong) were run on R24, and
  on R23 before it.
