# Tuxford-ACQ

Tuxford-ACQ is the training-sequence acquisition correlator of a coherent transponder DSP, in ASAP7 at
1.0 GHz. Eight hardened partitions (`acq_part`, `u_part0` to `u_part7`) each take one digital subcarrier,
dual-polarization, eight symbols a cycle, and find the coarse position of the training symbol. The top level
(`acq_top`) keeps the last 64 words of each subcarrier in its own SRAM, freezes it on a detection, and a
shared fine correlator on `clk_div2` returns the 2x2 mixing matrix, the swap and conjugation flags and the
fine timing offset, on a valid and ready result port and in APB3 registers.

![Routed top level: eight partitions above the SRAM strip, keep-out at the middle of the south edge](runs/acq_top_layout.png)

The picture is the routed top of run R36 (R34's stages up to the detailed route at 801385c and from the
ECO to the clock-sink moves at ebc92fa, then the clock-slew stage and the stages after it at f0b6e14 and
b274625), on the current RTL. `make final LEVEL=acq_top` writes it as
`build/acq_top/reports/layout.png`, from which it was copied.

The RTL changed after its freeze to mend five defects (commits e58b013, 6b0f942 and 01a2834, listed in
`doc/design_review.rst`, section 4): COARSE wrapped for the last of eight windows frozen together, the
`rst_dsp_n` assertion reached the result port up to nine `clk_dsp` edges late, the positions whose
later half lies in a stretch of zero samples passed every threshold, and a plateau split at its edge gave
a centre outside the fine search (AF-4, AF-7). The partition holds each detection until the first word
that starts 104 symbols after its centre, so the main run of a plateau replaces a lone position before
it, and the detection latency is 19 or 20 cycles. Both levels were laid out anew on this RTL from a
clean clone as R34, and the top's two sign-off misses of R34 were mended by ECO on its route as R36.

**State: both levels are signed off on the current RTL** (`SIGNOFF PASS`, signoff 1.6d). The flat
run still misses the clock-tree targets across levels (pending row `clock_tree_levels`; see Open).
**The top as a clean checkout builds it signs off on this machine.** Clean builds of 777b391 on two
other machines read `u_part4/clk_dsp` at 50.12 ps at TT in the clock-slew stage (target 50 ps, limit 60)
and stopped before the top's sign-off; the stage now gives such a partition or SRAM clock pin a
stronger driver (design review, CR-26). R37, a clean build on this machine at the default `THREADS=4`,
rebuilds R34's partition and R36's top with the same figures at every stage and the same layout
picture, and both sign off (`SIGNOFF PASS`; their record checks pass 16 of 16 and 19 of 19 items
against `runs/signoff.csv`). On R37's clock-sink database `u_part4/clk_dsp` reads 43.13 ps, so the
stage's branch for a macro pin does not act there; its trial R38 and the unexplained 50.12 ps are
under Open (`runs/r22_clean_rebuild.rst`).

- Partition: R34 is routed to GDS at 01a2834. Its whole sign-off run gives `SIGNOFF PASS`, 26 checks,
  with setup +23.63 ps at SS and hold +3.68 ps at FF, at 7852332 and again at f0b6e14
  (`runs/r21_plateau_hold.rst`, `runs/signoff.csv`). `make targets LEVEL=acq_part` and `make
  scan-shift` (4 chains, 0 wrong) pass on it.
- Top: R34 ran from its floorplan to the detailed route at 801385c, on R34's partition views, and from
  the ECO to the clock-sink moves at ebc92fa; R36 ran the clock-slew stage and the stages after it at
  f0b6e14 and b274625 on that database (`runs/r21_plateau_hold.rst`). Its whole sign-off run at
  9f3d009 gives `SIGNOFF PASS acq_top`, 29 checks, with setup +13.27 ps at SS and hold +0.87 ps at FF.
  `make targets`, `make top-views`, `make ir-sum`, `make four-state` and `make scan-shift-top` (32
  chains, 52,952 flops, 0 wrong) pass on it, and its flat run meets setup, hold and the `scan_en`
  window and misses only the clock-tree targets, each figure below R27's.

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
planted fault. The edge-run benches replay `tests/cases/edge_runs_stream.hex` and its index, which
`tests/cases/edge_runs.py` generated (its header line gives the command); CI does not run the generator.
Three streams run side by side: the top's function run (10 jobs, the longest, for its
mutants), the partition's (3 jobs), and the flow steps and own checks in order; each prints its time.
CI's own run of `bash .ci/run` at a2e19a8, at the committed job counts, passed in 1,301 s. At 5, 2 and
2 jobs the three streams passed from a clean clone of 9f3d009 with an empty HOME in 1,296 s (top
function 1,295 s, partition function 602 s, flow chain 523 s). A clean clone of b5e6204 passed the same
way in 1,321 s (top function 1,321 s, partition function 598 s, flow chain 551 s).
`make rc-correlation` is outside CI.

The flow is run by make, with stamps computed from the content of each stage's inputs:
`make final LEVEL=acq_part`, `make views` (the partition's LEF and one Liberty view a corner),
`make final LEVEL=acq_top`, `make top-views` (the top's LEF and one Liberty view a corner). The thread
count is part of every stage's stamp, so runs that are to share stages use the same `THREADS`. After
its detailed route the top runs six ECO sessions, one mode and corner each, then `make clock-sinks`,
which moves a `pclk` or `clk_div2` lockup latch that opens well after the rest of its domain to an
earlier leaf of the same tree (`flow/clock_sinks_top.tcl`; design specification, section 5), `make
clock-slew`, which gives a leaf net with a register clock pin over 50 ps of slew at TT a repeater
midway to it and a partition's or SRAM's clock pin over 50 ps a stronger driver
(`flow/clock_slew_top.tcl`), a last FF hold session, a slew stage and, last, a route
repair of what the routed stages left, which closes the side of an obstruction that a violation faces
up to the next track for its route (`flow/route_repair_top.tcl`). The ECO stage keeps each session's database in
`build/acq_top/eco_sessions/` and, when stopped, resumes after the last one written on the same stamp.
`make signoff` rebuilds both levels to GDS and runs `signoff` and the own checks, each check run even
when another fails (`make -k`); it takes 7 to 8 hours in series. While the flat run misses its clock
targets (pending row `clock_tree_levels`), `make signoff` ends with an error. The own checks outside
CI are listed below.

| Target | Check | Planted faults |
|---|---|---|
| `make targets LEVEL=...` | utilization, channels, keep-out, SLVT share, hold-fix share by class | `make targets-faults` |
| `make ir-sum` | the two levels' static drops added per rail, from their sign-off reports | `make ir-sum-fault` |
| `make flat-timing` | flat OpenSTA timing of both levels' final netlists and SPEF, func and shift, SS and FF, skew and insertion per domain, and in shift the arrival of `scan_en` at every partition pin against the partition's window | `make flat-timing-fault` |
| `make four-state` | Icarus four-state simulation, no unknown control output after reset | `make four-state-fault` |
| `make proof` | k-induction proof that the read select never changes at the edge before a read register load, the reason for its multicycle path | `make proof-fault` |
| `make proof-reference` | k-induction proof that no reference word changes while the fine correlator's synchronized enable, search, held result or busy flag is high, the reason for the reference words' bounded crossing with no hold check | `make proof-reference-fault` |
| `make scan-shift`, `make scan-shift-top` | a flush through every scan chain of the final netlists (about 4 and 27 minutes) | `make scan-shift-fault` |

## Targets and results

Each figure names the run (see `runs/runs.rst`) and the commit that gave it. Timing is at SS, 0.63 V,
100 C with 5% OCV and the specification's uncertainties, and hold also at FF. Figures that rest on the
partition's abstract or on the SRAM's typical-only model are estimates. The figures come from the
current RTL: the partition of R34, built at 01a2834 and signed off at 7852332 and f0b6e14; the top of
R36, which is R34's top (built at 801385c up to its detailed route and at ebc92fa from the ECO to the
clock-sink moves) with the stages from the clock-slew stage on at f0b6e14 and b274625, signed off at
9f3d009 and checked at b274625.

| Target | Limit | Result | Run, commit | State |
|---|---|---|---|---|
| Throughput | 64 symbols a cycle | 64.00 | top bench `+test=workload`, b44845a | met |
| Detection latency | at most 20 `clk_dsp` cycles | 20 (partition bench 20), with centres up to 7 symbols after the header | top bench `+test=workload`, partition sign-off's bench, 7f07dfd | met |
| Fine search | under 1,100 `clk_div2` cycles | 1,072 | top bench `+test=workload`, b44845a | met |
| Partition cells | about 25,000 | 28,034 synthesized at `METRIC_POS` 4 | R34, 01a2834 | chosen nearest |
| Top cells | about 17,000 (ceiling 34,000) | 31,356 synthesized by the flow (sign-off's own synthesis: 31,340) | R34, 801385c | 84% over estimate |
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 26 checks (record written) | R34, 01a2834 (sign-off at 7852332 and f0b6e14) | met |
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks (record written); clock-pin slew at TT 44.5 ps at most, 0 of 5,088 pins over 60 ps | R36, 9f3d009 | met |
| Partition sign-off, clean build | `SIGNOFF PASS` | `SIGNOFF PASS`, 26 checks; its record check, against `runs/signoff.csv`, passes 16 of 16 items (setup +23.63 ps, hold +3.68 ps) | R37, 777b391 | met |
| Top sign-off, clean build | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks; its record check, against `runs/signoff.csv`, passes 19 of 19 items (setup +13.27 ps, hold +0.87 ps); every stage's figures equal R34's and R36's | R37, 777b391 and 00f48c7 (sign-off at 30fd024) | met |
| Top sign-off with two partition clock drivers swapped (trial) | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks; record check 19 of 19 items (setup +12.02 ps, hold +0.84 ps); clock-slew stage at a 40 ps target outside make, later stages in make | R38, fc78308 | met (trial) |
| Top layout of the current RTL | routed, ECO, final | GDS written; the route repair, last, leaves 0 violations | R36 (R34's route; 801385c, ebc92fa, f0b6e14, b274625) | met |
| Partition setup and hold | no violation, both modes, SS and FF | +23.63 ps, +3.68 ps (signoff) | R34, 01a2834 | met |
| Top setup and hold | no violation, both modes, SS and FF | setup +13.27 ps at SS, hold +0.87 ps at FF (signoff) | R36, 9f3d009 | met |
| Hold in every mode and corner, flat | no violation | func SS +11.7 ps, FF +0.9 ps; shift SS +11.7 ps, FF +0.9 ps; capture bus +24.5 ps at FF (estimate); flat setup +13.3 ps at SS | R36, b274625 (`make flat-timing`) | met |
| `scan_en` at the partitions' pins, flat | 0 to 2,000 ps after the partition's mean clock arrival | earliest 158.7 ps at `u_part5` (FF), latest 1,527.4 ps at `u_part3` (SS), in shift | R36, b274625 (`make flat-timing`) | met |
| Top routing | no overflow, no violation | global route 0 overflow; 0 violations; LVS and DRC pass | R36, 9f3d009 (signoff) | met |
| Utilization, partition | 58% | 56.61% routed | R34, 01a2834 | met |
| Utilization, top | 52% | 49.42% routed | R36, b274625 (`make targets`) | met |
| Channels | at most 12 um | 3.186 um (floorplan, unchanged) | R36, b274625 (`make targets`) | met |
| Keep-out free of cells and M1 to M7 | none inside | no cell, macro, signal, special or pin shape | R36, b274625 (`make targets`) | met |
| Insertion delay | 600 ps `clk_dsp`, 720 ps `clk_div2` | `clk_dsp` 614.2 ps at the exit latch `lockup_16_158`, behind the clock-slew repeater (mean 573.9 ps; R34 603.2 ps), `clk_div2` 647.5 ps (flat, late arrival at SS); R27 had 653.6 ps | R36, b274625 (`make flat-timing`) | `clk_dsp` missed |
| Skew | 100 ps per domain | `clk_dsp` 423.0 (the divider register is clocked early by design), `clk_div2` 115.1, `pclk` 118.2 ps (flat, SS); R27 had 511.8, 118.4 and 159.7 ps | R36, b274625 (`make flat-timing`) | missed |
| Hold-fix cells | under 8% partition, 10% top | partition 0.381%; top 2.556% (both modes; 2.229% of it scan, none domain crossings) | R34 (01a2834), R36 (b274625) | met |
| SLVT share | at most 35% per level | partition 7.43%; top 4.85% | R34 (01a2834), R36 (b274625) | met |
| Static IR drop | 2% per rail (0.8% + 1.2%) | partition 0.510% VDD, 0.579% VSS; top 1.111% VDD, 0.779% VSS; sum 1.622% VDD, 1.359% VSS (`make ir-sum`) | R34 (01a2834), R36 (b274625) | met |
| Coverage | 90% lines and branches | partition 100/100%, top 100/99.5% | sign-off (partition R34 at f0b6e14, top R36 at 9f3d009) | met |
| Mutants | 85% of 30, 70% of 20 control | partition 30/30, 20/20; top 29/30, 17/20 (the four survivors listed under Open) | sign-off (partition R34 at f0b6e14, top R36 at 9f3d009) | met |

## RTL freeze

RTL was frozen at commit c8e4b72. At freeze the partition synthesized to 27,566 cells (4,237 um²) and the
top to 31,616 cells (4,112 um²). The partition's die is 52.974 x 185.220 um with a core of 50.814 x
183.060 um. The top's die was 459.918 x 249.210 um at freeze and is 459.918 x 253.800 um since the band
under the SRAMs was widened (R15). After freeze an RTL change needs a reason from a report, a review or
a failing test. The changes since are e58b013, 6b0f942 and 01a2834, for the five defects of the design
review, section 4, each with a bench test that fails before them. The partition now synthesizes to 28,034 cells
and the top to 31,356 in the flow (R34).

## Closed and open

Closed on the current RTL: the five defects of the design review, section 4 (AF-1 to AF-4 and AF-7),
each mended with a bench test that fails on the RTL before the mend (`+test=simultaneous`,
`+test=reset_port`, `+test=zeros`, `+test=plateau`, `+test=edgerun` in both benches), with directed
tests of the plateau's replacement, same-word and saturation rules (`+test=replace`,
`+test=sameword,saturate`); the specifications' statements of the mended rules, the hold and its
latency, and of `BUSY` after `ENABLE` is cleared; the partition of R34, signed off (`SIGNOFF PASS`, 26
checks) with `make targets` and `make scan-shift` passing; the top of R36, signed off (`SIGNOFF PASS`,
29 checks: among them setup and hold in every mode and corner, routing, clock-pin slew and port skew,
LVS, DRC, equivalence, electrical, IR drop, bench, coverage and mutants), with `make targets`, `make
top-views`, `make ir-sum`, `make four-state` and `make scan-shift-top` passing, and the flat run's
setup, hold and `scan_en` checks; the top's ECO with the constraints read after the SPEF (design
review, CR-22), the move of a late `pclk` lockup latch to an earlier leaf (CR-23), the keep-out route
violation (CR-24: the route repair, now last, closes the side that a violation faces) and the
clock-pin slew of R34 (CR-25: a repeater on each leaf net with a pin over 50 ps at TT); with the tree
stage of 801385c, every flat clock figure of R36 lies below R27's.

Open:

- the clock-slew stage's branch for a partition's or SRAM's clock pin over 50 ps has run only in
  trials, since R37's database has no such pin: a copy of the stage with a 40 ps target, outside make,
  gave `u_part3` and `u_part4` stronger drivers (39.9 and 39.8 ps after its route), and R38 carried
  that database through the later stages in make to `SIGNOFF PASS` (setup +12.02 ps, hold +0.84 ps;
  `runs/r22_clean_rebuild.rst`). The 50.12 ps that the other machines' builds read is not explained
  here, and those builds have not been run again with the mend (design review, CR-26);
- the clock-tree targets (pending row `clock_tree_levels`): R36's flat run at SS reads `clk_dsp`
  insertion 614.2 ps against 600, at `u_part4`'s exit latch `lockup_16_158`, which the clock-slew
  stage's repeater clocks 11 ps later than R34's latest `clk_dsp` sink (603.2 ps, a `u_part4` flop),
  and skews of 423.0 ps on `clk_dsp` (set by the divider register, which the design specification
  clocks from an early point), 115.1 ps on `clk_div2` and 118.2 ps on `pclk`, against 100. Each is
  below R27's (653.6, 511.8, 118.4 and 159.7 ps). The latest `clk_div2` sinks are lockup latches at
  the east end, on the falling edge, with no earlier leaf within 20 um;
- the tree stage still sets each column's exit branch buffer beside the column driver, so a column
  whose exit latches the placer puts across an SRAM from that driver needs the clock-slew stage's
  repeater on the routed top (design review, CR-25). In R36 `u_part4`'s exit latches, behind it, set
  the `clk_dsp` port skew (38.8 ps at SS against 50) and the flat `clk_dsp` insertion. Placing the
  exit buffer beside its latches is a change to the tree stage and a run of the top from it;
- the top's worst hold is +0.87 ps at FF (sign-off, both modes), from `ref_words[698]_reg` to the scan
  input of `u_reset.u_pclk_sync.sync_q[0]_reg`, whose clock the clock-slew stage's repeater on
  `net8440` delays (+16.3 ps in R34). The last FF hold session repairs only when a path misses;
- the keep-out's north edge lies between routing tracks (the floorplan reaches the obstructions out
  to the next M3 track only at the west and east edges), and any route along it can put a via 15 nm
  from it. The route repair closes that side up to the next track for its own route, and the nets
  then moved off it took R36's route repair about 2 hours of CPU on 8 threads (18 to 44 minutes)
  (design review, CR-24); the floorplan is unchanged, since moving the edge changes every stage of
  the layout;
- the plateau hold reaches every lone position before the main run from THRESH 96 upward, but at 64,
  on a stream with gaps, a lone position 28 to 31 symbols before the header, where the header adds almost
  nothing to the metric, can still be reported instead of the main run, in at most about one header in
  200,000 at 4 to 8 LSB of noise; on a continuous stream the hold reaches 52 symbols and the main run
  replaces it. A lone position more than 44 symbols after the centre (52 on a continuous stream) can give
  a second detection, in at most about one header in 38,000. Both rates were counted with a reach of 44
  symbols, so they are upper bounds (`tests/cases/edge_reach.py`, `runs/r21_plateau_hold.rst`; interface
  specification, sections 4.3 and 4.4). No bench run holds such a header;
- the top's tree stage, global route and hold sessions read the constraints before their parasitic
  estimates, so their port budgets take a reference register chosen on timing without wires; the
  routed stages read them after the SPEF (design review, CR-22);
- the top's ECO sessions, before the slew stage, read the SPEF of their own routed database, in which
  the 202 nets of the `scan_en` tree carry their buffer's name; OpenSTA reads such a node as an
  instance pin and drops it (STA-1652), so those sessions time the tree with part of its parasitics.
  The slew stage renames such nets before the final extraction, so sign-off and the final extraction
  read them whole; the placement script that names them is unchanged;
- the ECO stage's resume after a kept session has not been used by a run: R34's ECO was stopped in
  its first session, before any session was kept, and ran again in full on a changed stamp;
- the top's four surviving mutants (one in the draw of 30, three in the control draw) change nothing at
  the top's ports by the reasoning below, and a side-by-side simulation of the top with all four
  against the original over every top run (about 283,000 `clk_dsp` cycles) found no difference at the
  ports; that is a check, not a proof. Two are redundant clears (the partition's delay line at the
  enable, whose stale sums leave the history exactly, and the fine fetch's capture flag, which the next
  start resets before any use). The other two only change detections within the first words after a
  partition's enable rises, long before the 64th word that a freeze needs. Of two runs that end in one
  word the later can only be a single position, so the rule that the longer wins never favours it, and
  the saturation of the run counter after a bridged gap has no effect that a test can see;
- the slew stage's route over a macro (guides written by the stage, for a route from the driver's
  column straight across on M7 and then along the load's row) is not needed by R34 or R36, whose three slew
  nets were split at midpoints clear of the macros. It stays in `flow/eco_slew_top.tcl`, outside CI,
  and last ran on one net in R28's `make signoff` at 68918bf (`runs/r18_make_signoff.rst`);
- incremental global route, in a session that reads a routed database, neither reroutes a resized
  net nor honours a region adjustment or a changed layer range (tried in single sessions on R26's
  database), which is why the slew stage writes its own guides;
- capture flops are assigned to column branches by where they are placed, not by subcarrier;
- the `pclk` tree's gated branches are not balanced with its free branch;
- `flow/clock_tree_top.tcl` finds a sink's logic column with the same loop for the capture sinks and
  for the entry latches; its older comments still name runs;
- the clock-slew stage's swap of a macro pin's driver repeats the slew stage's size list (with
  BUFx24 added) and its swap and reroute of a resized driver (`flow/eco_slew_top.tcl`). Folding them
  into one procedure changes the slew stage's stamp, which R37 ran, so it is left for the next change
  to the slew stage;
- `flow/clock_slew_top.tcl` has its own pin location, macro box and centroid code, which the slew
  stage (`iterm_location`, `macro_at`) and the tree stage (`centroid`) already have, and the route
  repair spells out its four sides of an obstruction one by one. Folding them into shared procedures
  changes the content stamps of the tree, slew and route repair stages, so R36 would no longer match
  the flow as committed; they are left for the next run of the top from its tree stage;
- flat timing in shift mode: `checks/flat_timing.tcl` reads copies of the SEQ libraries with the
  condition on the clock gate's falling arc removed, because with the gate's test enable held at 1
  OpenSTA disables its only rising CLK to GCLK arc and leaves the 1,024 reference registers untimed.
  The flow's own shift sessions time those registers with the kit's libraries as shipped, since the
  shift constraints leave `scan_en`, the gates' test enable, free;
- the reference words' write lock holds after an APB reset only through the clock ratio. The reset
  also clears the busy synchronizer, so a write can complete two `pclk` edges after it. The proof
  assumes at least two `clk_div2` edges between `pclk` edges, and fails with one, so the margin at the
  specified clocks is about two. The proof also assumes an APB3 master that holds its address and
  controls through the access, models the clock gate as a latch and an AND, and covers the functional
  mode only;
- `METRIC_POS` was chosen against the estimate on synthesized rather than placed counts (CR-1).
