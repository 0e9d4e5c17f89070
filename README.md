# Tuxford-ACQ

Tuxford-ACQ is the training-sequence acquisition correlator of a coherent transponder DSP, in ASAP7 at
1.0 GHz. Eight hardened partitions (`acq_part`, `u_part0` to `u_part7`) each take one digital subcarrier,
dual-polarization, eight symbols a cycle, and find the coarse position of the training symbol. The top level
(`acq_top`) keeps the last 64 words of each subcarrier in its own SRAM, freezes it on a detection, and a
shared fine correlator on `clk_div2` returns the 2x2 mixing matrix, the swap and conjugation flags and the
fine timing offset, on a valid and ready result port and in APB3 registers.

![Placed top level: eight partitions above the SRAM strip, keep-out at the middle of the south edge](runs/acq_top_placed.png)

The picture is the placed top of run R6 (commit a7a7fed), made by `make placed-image LEVEL=acq_top`.

The design is **not signed off**. Both levels are placed at full size, the partition is through global
routing, and the benches pass. The top has no clock tree or routing yet, no level has a GDS, and no whole
`signoff` run has been made.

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
`signoff run --early` on the placed partition and the synthesized top. The flow is run by make, with
stamps computed from the content of each stage's inputs: `make place LEVEL=acq_part`,
`make route LEVEL=acq_part`, `make place LEVEL=acq_top`.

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
| Insertion delay | 600 ps `clk_dsp`, 720 ps `clk_div2` | partition alone 221 to 240 ps | R5 | open (top tree not built) |
| Skew | 100 ps per domain | partition alone 18.5 ps | R5 | open (flat run not built) |
| Hold-fix cells | under 8% partition, 10% top | partition 0.39% | R5 | open (top, shift, flat) |
| SLVT share | at most 35% per level | partition 7.4%, top 4.0% | R5, R6 | met so far |
| Static IR drop | 2% per rail (0.8% + 1.2%) | not run | none | open |
| Hold in every mode and corner | no violation | not run flat | none | open |

## Closed and open

Closed: the specification and review table; the reference models; the RTL of both levels; both benches
(6 partition runs and 11 top runs pass `signoff --only bench`); the constraints of both levels in both
modes (`signoff --early` gives SIGNOFF PARTIAL at both levels); the partition flow to placement and the
top flow to placement with scan chains, lockup latches and the floorplan checks.

Open, each also listed in `signoff/pending` where `signoff` judges it:

- clock tree, routing, GDS and views of the top; routing and GDS of the partition are in progress;
- a whole `signoff run` at each level in both modes, and `make signoff`;
- flat timing across the hierarchy, and the project's own scripts for skew and insertion across levels,
  hold-fix shares by class, IR-drop sum, scan shift simulation and the four-state simulation;
- coverage at both levels, and mutants at the top;
- RTL freeze, which has not been declared.
