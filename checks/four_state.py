#!/usr/bin/env python3
# ============================================================================
# four_state.py  Icarus run from unknown state, control outputs
# ============================================================================
import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/cases/acq_four_state_tb.sv"
MODELS = ["model/fakeram7_64x256.sv", "model/ICGx1_ASAP7_75t_R.sv", "model/AO22x2_ASAP7_75t_L.sv"]
LEVELS = {
    "acq_top": ("design.json", "acq_four_state_tb", MODELS),
    "acq_part": ("designs/acq_part.json", "acq_four_state_part_tb", []),
}
END_MARKER = "FOUR-STATE END"


def fail(message):
    print(f"four_state: FAIL {message}")
    sys.exit(1)


def run_level(level, rtl_root, build, timeout):
    design_json, bench_top, models = LEVELS[level]
    files = json.loads((ROOT / design_json).read_text())["files"]
    sources = [rtl_root / name for name in files] + [ROOT / name for name in models] + [BENCH]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"{level}: missing {' '.join(missing)}")

    # Compile
    build.mkdir(parents=True, exist_ok=True)
    image = build / f"{level}.vvp"
    compile_log = build / f"{level}.compile.log"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", bench_top] + [str(path) for path in sources]
    (build / f"{level}.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        print(result.stdout + result.stderr)
        fail(f"{level}: iverilog exit {result.returncode}, see {compile_log}")

    # Simulate
    start = time.monotonic()
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{level}: vvp did not finish within {timeout} s")
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    (build / f"{level}.sim.log").write_text(output)

    lines = output.splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    summary = [line for line in lines if line.startswith(f"four_state: {level} ")]
    for line in failures:
        print(line)
    if result.returncode != 0:
        fail(f"{level}: vvp exit {result.returncode}")
    if END_MARKER not in lines or not summary:
        fail(f"{level}: the simulation did not reach its end marker, see {build / (level + '.sim.log')}")
    fields = summary[-1].split()
    checks, unknowns = int(fields[2]), int(fields[4])
    if checks == 0:
        fail(f"{level}: no output was checked")
    if unknowns or failures:
        fail(f"{level}: {unknowns} of {checks} checks saw an unknown control output")
    print(f"four_state: PASS {level}, {checks} checks, none unknown ({seconds:.1f} s)")


def plant_reset_fault(build):
    """A copy of the RTL in which res_valid has lost its reset."""
    copy = build / "fault_rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    path = copy / "rtl/acq_result.sv"
    text = path.read_text()
    line = "            res_valid      <= 1'b0;\n"
    if text.count(line) != 1:
        fail(f"fault: the reset of res_valid is not found in {path}")
    path.write_text(text.replace(line, ""))
    print(f"four_state: fault planted, res_valid has no reset in {path}")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Unknown control outputs after reset (Icarus)")
    parser.add_argument("--level", choices=["acq_top", "acq_part", "all"], default="all")
    parser.add_argument("--rtl-root", type=Path, default=ROOT, help="folder that holds rtl/ (a patched copy)")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--fault", choices=["reset"], help="plant a fault that must make the check fail")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    rtl_root = args.rtl_root.resolve()
    levels = ["acq_part", "acq_top"] if args.level == "all" else [args.level]
    if args.fault:
        args.build.mkdir(parents=True, exist_ok=True)
        rtl_root = plant_reset_fault(args.build.resolve())
        levels = ["acq_top"]
    for level in levels:
        run_level(level, rtl_root, args.build.resolve(), args.timeout)


if __name__ == "__main__":
    main()
