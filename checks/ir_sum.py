#!/usr/bin/env python3
# ============================================================================
# ir_sum.py  Static IR drop of both levels added per rail
# ============================================================================
import argparse
import hashlib
import json
import os
import re
import sys

LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")
LEVELS = ("acq_part", "acq_top")
DROP = re.compile(r"^\s*([0-9.]+)\s*%.*?([0-9.]+)\s*mV")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_drops(level, path):
    """Drop per rail in % and mV from one level's report, and its faults."""
    faults = []
    if not os.path.isfile(path):
        return {}, [f"{level}: no report {path}"]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return {}, [f"{level}: {path} unreadable ({error})"]

    name = report.get("top") or report.get("name")
    if name != level:
        faults.append(f"{level}: {path} is the report of {name}")
    if "ir" in report.get("not_run", []):
        faults.append(f"{level}: the ir check was not run")

    # A figure of a database that has since been rebuilt is not this design's.
    for input_path, digest in report.get("inputs", {}).items():
        if input_path.endswith(".odb") and os.path.isfile(input_path) and sha256(input_path) != digest:
            faults.append(f"{level}: {input_path} changed after the run")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        faults.append(f"{level}: no ir check in {path}")
        return {}, faults
    drops = {}
    for item in check.get("items", []):
        rail = item.get("name", "").removeprefix("drop/")
        if rail not in RAILS:
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            faults.append(f"{level}: unparsed {item.get('name')} line '{item.get('text')}'")
            continue
        drops[rail] = (float(match.group(1)), float(match.group(2)))
    print(f"read {path} ({name}, verdict {report.get('verdict')}, ir {check.get('status')})")
    return drops, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", default="build/signoff/acq_part/report.json")
    parser.add_argument("--top", default="build/signoff/acq_top/report.json")
    arguments = parser.parse_args()

    drops = {}
    faults = []
    for level, path in zip(LEVELS, (arguments.part, arguments.top)):
        drops[level], level_faults = read_drops(level, path)
        faults += level_faults
    for fault in faults:
        print(f"unusable input, {fault}")

    failed = bool(faults)
    for rail in RAILS:
        missing = [level for level in LEVELS if rail not in drops[level]]
        if missing:
            print(f"FAIL ir_{rail:<8} no {rail} drop from {' and '.join(missing)}")
            failed = True
            continue
        part_pct, part_mv = drops["acq_part"][rail]
        top_pct, top_mv = drops["acq_top"][rail]
        total = part_pct + top_pct
        ok = total <= LIMIT_PCT
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} ir_{rail:<8} {total:.3f}% ({part_pct:.3f}% acq_part + {top_pct:.3f}% acq_top, "
              f"{part_mv + top_mv:.2f} mV, limit {LIMIT_PCT:.1f}%)")

    if failed:
        print("FAIL IR-drop sum")
        return 1
    print("PASS IR-drop sum")
    return 0


if __name__ == "__main__":
    sys.exit(main())
