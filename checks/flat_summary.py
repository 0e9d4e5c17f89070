#!/usr/bin/env python3
# ============================================================================
# flat_summary.py  One table of the flat timing sessions
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

KEYS = [
    r"mode", r"corner", r"input", r"check", r"clocks", r"unannotated_drivers",
    r"(setup|hold)_(wns_ps|tns_ps|violations)",
    r"capture_hold_(wns_ps|violations)(_u_part\d)?",
    r"insertion_(clk_dsp|clk_div2|pclk)(_\w+)?_ps", r"skew_(clk_dsp|clk_div2|pclk)_ps",
    r"unconstrained_endpoints", r"unclocked_sinks", r"failures", r"status",
    r"scan_en_u_part\d", r"scan_en_(early|late)_ps",
]


def read_session(folder):
    """Figures, checks and faults of one session folder."""
    faults = []
    figures = {}
    checks = []
    inputs = []
    for name in ("rc", "seconds", "figures.txt"):
        if not (folder / name).is_file():
            faults.append(f"{folder}/{name} is missing")
    if faults:
        return figures, checks, inputs, faults

    rc = (folder / "rc").read_text().strip()
    if rc != "0":
        log = (folder / "session.log").read_text(errors="replace") if (folder / "session.log").is_file() else ""
        errors = [line for line in log.splitlines() if line.startswith("Error")]
        reason = f": {errors[-1]}" if errors else ""
        faults.append(f"sta exited with {rc} (see {folder}/session.log){reason}")
    figures["seconds"] = (folder / "seconds").read_text().strip()

    for number, line in enumerate((folder / "figures.txt").read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if not any(re.fullmatch(pattern, key) for pattern in KEYS) or not value:
            faults.append(f"{folder}/figures.txt line {number} is not understood: {line}")
        elif key == "check":
            checks.append(value)
        elif key == "input":
            inputs.append(value)
        else:
            figures[key] = value
    if figures.get("status") != "complete":
        faults.append(f"{folder}/figures.txt does not end with a complete status")
    for check in checks:
        name, verdict, *_ = check.split(" ", 2) + [""]
        if verdict not in ("PASS", "FAIL"):
            faults.append(f"{folder}: check line not understood: {check}")
    return figures, checks, inputs, faults


def cell(figures, key, index=None):
    value = figures.get(key, "-")
    if index is not None and value != "-":
        value = value.split()[index]
    return value


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("sessions", nargs="+", help="MODE:CORNER")
    arguments = parser.parse_args()

    sessions = []
    faults = []
    for session in arguments.sessions:
        mode, _, corner = session.partition(":")
        folder = arguments.build / f"{mode}_{corner}"
        figures, checks, inputs, session_faults = read_session(folder)
        names = [check.split(" ")[0] for check in checks]
        if mode == "shift" and not session_faults:
            session_faults += [f"{folder}: no {name} check" for name in ("scan_en_early", "scan_en_late")
                               if name not in names]
        sessions.append((mode, corner, figures, checks, inputs))
        faults += [f"{mode} {corner}: {fault}" for fault in session_faults]

    lines = [
        "Flat timing of acq_top with the eight acq_part instances linked to the partition's netlist",
        f"Partition run: {arguments.part}",
        f"Top run:       {arguments.top}",
        "",
        "Times are in ps. Paths to and from the SRAM rest on its typical-only Liberty, so the",
        "capture-bus figures and the SRAM clock pins are estimates.",
        "",
    ]

    # Setup and hold
    rows = []
    for mode, corner, figures, _, _ in sessions:
        rows.append([
            mode, corner,
            cell(figures, "setup_wns_ps"), cell(figures, "setup_tns_ps"), cell(figures, "setup_violations"),
            cell(figures, "hold_wns_ps"), cell(figures, "hold_tns_ps"), cell(figures, "hold_violations"),
            cell(figures, "capture_hold_wns_ps"), cell(figures, "capture_hold_violations"),
            cell(figures, "seconds"),
        ])
    lines += ["Setup is judged at SS and hold at SS and FF. The capture bus is the hold from the",
              "partition's capture ports to the SRAM pins.", ""]
    lines += table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Setup viol.", "Hold WNS", "Hold TNS",
                    "Hold viol.", "Capture WNS", "Capture viol.", "Run (s)"], rows)
    lines.append("")

    # Capture bus by partition
    rows = []
    for mode, corner, figures, _, _ in sessions:
        rows.append([mode, corner] + [cell(figures, f"capture_hold_wns_ps_u_part{index}") for index in range(8)])
    lines += ["The worst capture-bus hold slack of each partition is listed below.", ""]
    lines += table(["Mode", "Corner"] + [f"u_part{index}" for index in range(8)], rows)
    lines.append("")

    # Skew and insertion
    rows = []
    for mode, corner, figures, _, _ in sessions:
        for domain in ("clk_dsp", "clk_div2", "pclk"):
            key = f"insertion_{domain}_ps"
            if key in figures:
                rows.append([mode, corner, domain, cell(figures, key, 0), cell(figures, key, 1),
                             cell(figures, key, 2), cell(figures, key, 3), cell(figures, f"skew_{domain}_ps")])
    lines += ["Insertion is the late clock arrival at every flop, latch and SRAM clock pin, with the",
              "constraints' derates. The targets apply to the functional mode at SS.", ""]
    lines += table(["Mode", "Corner", "Domain", "Sinks", "Min", "Mean", "Max", "Skew"], rows)
    lines.append("")

    # Scan enable at the partition pins
    rows = []
    for mode, corner, figures, _, _ in sessions:
        for index in range(8):
            key = f"scan_en_u_part{index}"
            if key in figures:
                rows.append([mode, corner, f"u_part{index}", cell(figures, key, 0), cell(figures, key, 1),
                             cell(figures, key, 2)])
    if rows:
        lines += ["The arrival of scan_en at each partition's pin, from the mean clock arrival at that",
                  "partition's registers, is listed below. The partition's budget is 0 to 2,000 ps.", ""]
        lines += table(["Mode", "Corner", "Partition", "Mean clock", "Earliest", "Latest"], rows)
        lines.append("")

    # Checks
    failed = []
    for mode, corner, figures, checks, _ in sessions:
        passed = sum(1 for check in checks if check.split(" ")[1] == "PASS")
        failed += [f"{mode} {corner}: {check}" for check in checks if check.split(" ")[1] != "PASS"]
        lines.append(f"{mode} {corner}: {passed} of {len(checks)} checks pass")
    lines.append("")
    lines += [f"FAIL {line}" for line in failed + faults]
    verdict = "PASS" if not failed and not faults else "FAIL"
    lines.append(f"flat timing: {verdict}")

    text = "\n".join(lines) + "\n"
    (arguments.build / "summary.txt").write_text(text)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
