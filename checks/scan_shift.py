#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation through every chain
# ============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/cases/acq_scan_shift_tb.sv"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
RAM_MODEL = FLOW_HOME / "platforms/asap7/verilog/fakeram7_64x256.sv"
END_MARKER = "SCAN-SHIFT END"

# Sequential cells that the bench wraps with a clock-to-output delay
DELAYED = {"SDFHx1", "DLLx1"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|SDFL|ASYNC)")
CELL_NAME = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def need_file(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    return Path(path)


# ----------------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------------
def read_chain_file(path):
    """Return {chain: [(instance, cell, inverts)]} in shift order."""
    chains = {}
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed line: {line}")
        chain, position, cell, inverts = int(fields[0]), int(fields[1]), fields[3], fields[4]
        instance = fields[2].replace("\\", "")
        entries = chains.setdefault(chain, [])
        if position != len(entries):
            fail(f"{path}:{number}: chain {chain} position {position} follows {len(entries) - 1}")
        if inverts not in ("0", "1", "-"):
            fail(f"{path}:{number}: inverts column is {inverts}")
        entries.append((instance, cell, inverts))
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered from 0 without gaps")
    return chains


def chain_stages(entries, part_chains, prefix=()):
    """Flatten one chain into (path, kind, inverts) with partitions expanded."""
    flat = []
    for instance, cell, inverts in entries:
        name = prefix + (instance,)
        if inverts == "-":
            match = re.fullmatch(r"acq_part\.chain(\d+)", cell)
            if not match or part_chains is None:
                fail(f"chain entry {instance} {cell} needs the partition's chain file")
            sub_chain = int(match.group(1))
            if sub_chain not in part_chains:
                fail(f"partition chain {sub_chain} is not in the partition's chain file")
            flat += chain_stages(part_chains[sub_chain], None, name)
            continue
        match = CELL_NAME.fullmatch(cell)
        base = match.group(1) if match else cell
        if base.startswith("SDFH"):
            kind, expected = "flop", 1
        elif base.startswith("DLL"):
            kind, expected = "latch", 0
        elif re.match(r"^(BUF|HB)", base):
            kind, expected = "gate", 0
        elif base.startswith("INV"):
            kind, expected = "gate", 1
        else:
            fail(f"chain entry {instance}: cell {cell} is neither a scan flop, a lockup latch nor a buffer")

        # SDFH has only QN, so every scan flop inverts
        if int(inverts) != expected:
            fail(f"chain entry {instance}: {cell} is listed with inverts {inverts}")
        flat.append((name, kind, expected))
    return flat


# ----------------------------------------------------------------------------
# Bench setup
# ----------------------------------------------------------------------------
def escaped_path(path):
    """Hierarchical reference to a netlist instance: dut.\\u_part0 .\\name ."""
    return "dut." + ".".join("\\" + part + " " for part in path)


def write_setup(build, chains, unload):
    stages, inverts, probes = [], [], []
    for chain, flat in enumerate(chains):
        flops, parity = 0, 0
        for name, kind, invert in flat:
            parity ^= invert
            if kind == "flop":
                probes.append((chain, flops, parity, name))
                flops += 1
        stages.append(flops)
        inverts.append(parity)

    cycles = max(stages) + (max(stages) if unload is None else unload) + 32
    with open(build / "scan_shift_chains.svh", "w") as handle:
        handle.write("// Written by checks/scan_shift.py\n")
        handle.write(f"localparam int CHAINS     = {len(chains)};\n")
        handle.write(f"localparam int STAGES_MAX = {max(stages)};\n")
        handle.write(f"localparam int PROBES     = {len(probes)};\n")
        handle.write(f"localparam int CYCLES     = {cycles};\n")

    with open(build / "scan_shift_probes.svh", "w") as handle:
        handle.write("// Written by checks/scan_shift.py\n")
        handle.write("wire [PROBES-1:0] probe;\n")
        for index, (_, _, _, name) in enumerate(probes):
            handle.write(f"assign probe[{index}] = {escaped_path(name)}.QN;\n")
        handle.write("\nfunction automatic void load_chains();\n")
        for chain, (count, parity) in enumerate(zip(stages, inverts)):
            handle.write(f"  stages[{chain}] = {count}; inverts[{chain}] = {parity};\n")
        for index, (chain, stage, parity, name) in enumerate(probes):
            handle.write(f"  probe_chain[{index}] = {chain}; probe_stage[{index}] = {stage}; "
                         f"probe_inverts[{index}] = {parity}; probe_name[{index}] = \"{'/'.join(name)}\";\n")
        handle.write("endfunction\n")
    return stages, inverts, len(probes), cycles


# ----------------------------------------------------------------------------
# Netlist for simulation
# ----------------------------------------------------------------------------
def kit_cells():
    names = set()
    for path in sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + [CELL_MODELS / "empty.v"]:
        names.update(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", need_file(path).read_text(), re.M))
    if not names:
        fail(f"no cell models in {CELL_MODELS}")
    return names


def map_netlist(source, target, models):
    """Point every cell at the RVT model of the kit, or at a delayed wrapper."""
    unknown = set()

    def replace(match):
        base = match.group(1)
        if base in DELAYED:
            return f"{base}_delayed"
        if SEQUENTIAL.match(base) and not base.startswith("ICG"):
            unknown.add(f"{base} (sequential, no delayed wrapper)")
        elif base not in models:
            unknown.add(f"{base} (no model)")
        return f"{base}_ASAP7_75t_R"

    text = CELL_NAME.sub(replace, need_file(source).read_text())
    if unknown:
        fail(f"{source}: cells the bench can't simulate: {', '.join(sorted(unknown))}")
    target.write_text(text)
    width = re.search(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", text, re.M)
    return int(width.group(1)) + 1 if width else None


def plant_swap_fault(netlist, chains):
    """Swap the SI nets of two flops of chain 0, in the simulation copy."""
    text = netlist.read_text()
    names = [chains[0][100][0], chains[0][700][0]]
    blocks, nets = [], []
    for name in names:
        escaped = "\\" + name if re.search(r"[.\[\]]", name) else name
        match = re.search(re.escape(escaped) + r"\s+\((.*?)\);", text, re.S)
        net = re.search(r"\.SI\(([^)]*)\)", match.group(1)) if match else None
        if net is None:
            fail(f"fault: no SI pin found on {name}")
        blocks.append(match)
        nets.append(net.group(1))
    for match, net in sorted(zip(blocks, reversed(nets)), key=lambda pair: -pair[0].start(1)):
        body = re.sub(r"\.SI\([^)]*\)", f".SI({net})", match.group(1))
        text = text[:match.start(1)] + body + text[match.end(1):]
    netlist.write_text(text)
    print(f"scan_shift: fault planted, SI nets of {names[0]} and {names[1]} swapped")


def write_netlist(database, target, threads):
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {target}\n")
    log = target.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not target.is_file():
        fail(f"openroad write_verilog exit {result.returncode}, see {log}")


def pick_netlist(level_dir, build, name, threads):
    final = level_dir / "6_final.v"
    if final.is_file():
        return final
    database = need_file(level_dir / "3_place.odb")
    target = build / f"{name}_3_place.v"
    write_netlist(database, target, threads)
    return target


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--level", choices=["acq_part", "acq_top"], default="acq_part")
    parser.add_argument("--netlist", type=Path, help="netlist of the level (default: 6_final.v, else from 3_place.odb)")
    parser.add_argument("--chains", type=Path, help="chain file of the level")
    parser.add_argument("--part-netlist", type=Path, help="partition netlist for the top")
    parser.add_argument("--part-chains", type=Path, help="partition chain file for the top")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--unload", type=int, help="cycles shifted after the longest chain is full (default: its length)")
    parser.add_argument("--fault", choices=["swap"], help="plant a fault that must make the check fail")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    build = (args.build / args.level).resolve()
    build.mkdir(parents=True, exist_ok=True)
    models = kit_cells()
    part_dir = ROOT / "build/acq_part"
    level_dir = ROOT / "build" / args.level

    # Chains
    part_chains = None
    if args.level == "acq_top":
        part_chains = read_chain_file(args.part_chains or part_dir / "scan_chains.txt")
    chain_file = args.chains or level_dir / "scan_chains.txt"
    chains = read_chain_file(chain_file)
    flat = [chain_stages(chains[chain], part_chains) for chain in sorted(chains)]
    stages, inverts, probes, cycles = write_setup(build, flat, args.unload)

    # Netlists
    netlist = args.netlist or pick_netlist(level_dir, build, args.level, args.threads)
    sources = [build / f"{args.level}.sim.v"]
    ports = map_netlist(netlist, sources[0], models)
    if ports != len(chains):
        fail(f"{netlist}: scan_out has {ports} bits for {len(chains)} chains in {chain_file}")
    if args.fault:
        plant_swap_fault(sources[0], chains)
    defines = []
    if args.level == "acq_top":
        part_netlist = args.part_netlist or pick_netlist(part_dir, build, "acq_part", args.threads)
        sources.append(build / "acq_part.sim.v")
        map_netlist(part_netlist, sources[1], models)
        sources.append(need_file(RAM_MODEL))
        defines = ["-DACQ_TOP"]
    print(f"scan_shift: {args.level} netlist {netlist}, chains {chain_file}")

    # Compile
    kit = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + [CELL_MODELS / "empty.v"]
    command = (["iverilog", "-g2012", "-o", str(build / "scan_shift.vvp"), "-s", "acq_scan_shift_tb",
                "-I", str(build)] + defines + [str(need_file(BENCH))] + [str(path) for path in sources]
               + [str(need_file(path)) for path in kit])
    (build / "scan_shift.cmd").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        fail(f"iverilog exit {result.returncode}, see {build / 'compile.log'}")
    compile_seconds = time.monotonic() - start

    # Simulate
    start = time.monotonic()
    try:
        with open(build / "sim.log", "w") as handle:
            result = subprocess.run(["vvp", "-n", str(build / "scan_shift.vvp")], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"vvp did not finish within {args.timeout} s, see {build / 'sim.log'}")
    lines = (build / "sim.log").read_text().splitlines()
    for line in lines:
        if line.startswith("FAIL"):
            print(line)
    if result.returncode != 0 or END_MARKER not in lines:
        fail(f"the simulation did not reach its end marker, see {build / 'sim.log'}")

    # Verdict
    reports = {}
    for line in lines:
        match = re.fullmatch(r"scan_shift: chain (\d+) stages (\d+) compared (\d+) mismatches (\d+)", line)
        if match:
            reports[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
    probe_line = [line for line in lines if line.startswith("scan_shift: probes ")]
    if sorted(reports) != list(range(len(chains))) or not probe_line:
        fail("the simulation did not report every chain")
    probes_wrong = int(probe_line[-1].split()[-2])
    errors = 0
    for chain, (count, compared, mismatches) in sorted(reports.items()):
        status = "ok" if mismatches == 0 and compared == cycles - count + 1 else "FAIL"
        print(f"scan_shift: chain {chain:2d} {count:5d} flops, {'inverting' if inverts[chain] else 'true'}, "
              f"{compared} bits compared, {mismatches} mismatches {status}")
        errors += status != "ok"
    print(f"scan_shift: {probes} flops probed after the last shift, {probes_wrong} wrong")
    seconds = time.monotonic() - start
    if errors or probes_wrong:
        fail(f"{args.level}: {errors} chains and {probes_wrong} flops wrong")
    print(f"scan_shift: PASS {args.level}, {len(chains)} chains "
          f"(compile {compile_seconds:.0f} s, simulation {seconds:.0f} s)")


if __name__ == "__main__":
    main()
