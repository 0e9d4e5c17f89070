# Tuxford-ACQ

Tuxford-ACQ is the training-sequence acquisition correlator of a coherent transponder DSP, in ASAP7 at
1.0 GHz. Eight hardened partitions (`acq_part`, `u_part0` to `u_part7`) each take one digital subcarrier,
dual-polarization, eight symbols a cycle, and find the coarse position of the training symbol. The top level
(`acq_top`) keeps the last 64 words of each subcarrier in its own SRAM, freezes it on a detection, and a
shared fine correlator on `clk_div2` returns the 2x2 mixing matrix, the swap and conjugation flags and the
fine timing offset, on a valid and ready result port and in APB3 registers.

![Placed top level: eight partitions above the SRAM strip, keep-out at the middle of the south edge](runs/acq_top_placed.png)

The picture is the placed top of run R6 (commit a7a7fed), made by `make placed-image LEVEL=acq_top`.

The design is **not signed off**. Both levels are placed at full size and the benches pass. The
partition is routed to a GDS and passes `signoff --only timing,layout` (run R7). The top has no clock
tree or routing yet, and no whole `signoff` run has been made at either level.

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
`$FLOW_HOME` (default `/opt/orfs/flow`). Icarus Verilog comes from Debian's `iverilog` package.

## Test command

    bash .ci/run

It runs `make ci`: `signoff run --only lock,design,bench,mutants` at both levels, the partition flow
through placement with the floorplan and scan check (and the check's planted faults), and
`signoff run --early` on the placed partition and the synthesized top, and the four-state simulation
with its planted fault. A run from a clean clone took 23 minutes on a loaded machine, 13 of them in the
top's mutants. The flow is run by make, with
stamps computed from the content of each stage's inputs: `make place LEVEL=acq_part`,
`make final LEVEL=acq_part`, `make place LEVEL=acq_top`. The own checks outside CI are
`make scan-shift` and `make scan-shift-top` (about 4 and 27 minutes).

## Targets and results

Each figure names the run (see `runs/runs.rst`) and the commit that gave it. Timing is at SS, 0.63 V,
100 C with 5% OCV and the specification's uncertainties.

| Target | Limit | Result | Run, commit | State |
|---|---|---|---|---|
| Throughput | 64 symbols a cycle | 64.00 | top bench `+test=workload`, 55d73c0 | met |
| Detection latency | at most 20 `clk_dsp` cycles | 14 | top bench `+test=workload`, 55d73c0 | met |
| Fine search | under 1,100 `clk_div2` cycles | 1,072 | top bench `+test=workload`, 55d73c0 | met |
| Partition cells | about 25,000 | 27,550 at `METRIC_POS` 4 | R1, 8dd6bdc | chosen nearest |
| Top cells | about 17,000 (ceiling 34,000) | 30,655 | R4, a7a7fed | 80% over estimate |
| Partition setup WNS, placed | within 5% of 1 ns | -15.3 ps | R3, 3ddc348 | met |
| Top setup WNS, placed | within 5% of the period | clk_dsp +62.5, clk_div2 +203.6 ps | R6, a7a7fed | met |
| Utilization, partition | 58% | 54.7% placed | R3, 3ddc348 | open until routed |
| Utilization, top | 52% | 51.5% placed | R6, a7a7fed | open until routed |
| Channels | at most 12 um | 3.186 um | R6, a7a7fed | met |
| Keep-out free of cells and M1 to M7 | none inside | none inside | R6, a7a7fed | met at placement |
| Insertion delay | 600 ps `clk_dsp`, 720 ps `clk_div2` | partition alone 187 to 214 ps at SS | R5 | open (top tree not built) |
| Skew | 100 ps per domain | partition alone 26.4 ps | R5 | open (flat run not built) |
| Hold-fix cells | under 8% partition, 10% top | partition 0.56% (both modes) | R7 | open (top, flat) |
| SLVT share | at most 35% per level | partition 7.6%, top 4.0% | R7, R6 | met so far |
| Static IR drop | 2% per rail (0.8% + 1.2%) | partition 0.57%, top not run | R7 | open (top) |
| Partition setup and hold | no violation, both modes, SS and FF | +19.7 ps, +3.9 ps | R7 | met alone |
| Hold in every mode and corner, flat | no violation | not run flat | none | open |
| Coverage | 90% lines and branches | partition 100/100%, top 100/99.6% | 19ca0d2, 55d73c0 | met |
| Mutants | 85% of 30, 70% of 20 control | partition 30/30, 19/20; top 26/30, 15/20 | 19ca0d2, 55d73c0 | met |

## Closed and open

Closed: the specification and review table; the reference models; the RTL of both levels; both benches
(7 partition runs and 11 top runs pass `signoff --only bench`), with coverage and mutants passing;
the four-state simulation at both levels and the scan shift simulation of both levels' chains; the constraints of both levels in both
modes (`signoff --early` gives SIGNOFF PARTIAL at both levels); the partition flow to placement and the
top flow to placement with scan chains, lockup latches and the floorplan checks; the partition routed to
a GDS with timing and layout clean in `signoff --only timing,layout` (R7).

Open:

- clock tree, routing, GDS and views of the top;
- a whole `signoff run` at each level, which would add gate simulation, equivalence, structure,
  crossings, DRC and LVS, and `make signoff`; no whole run has been made, so `signoff/pending` lists only the
  project's own targets that are missed or not built, each with its figure;
- flat timing across the hierarchy, and the project's own scripts for skew and insertion across levels,
  hold-fix shares by class at the top and the sum of the two levels' IR drops;
- better tests for the top's four surviving mutants and five control survivors;
- a header whose plateau splits at its edge can give a detection 11 symbols off, outside the fine
  search (7 of 7,600 headers in the partition bench over 100 seeds);
- the architecture changes since the plan (`METRIC_POS` 4, the divider by clock gate) have not had a
  review of their own;
- RTL freeze, which has not been declared.
