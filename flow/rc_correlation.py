#!/usr/bin/env python3
# ============================================================================
# rc_correlation.py  Estimated against extracted wire parasitics, summary
# ============================================================================
"""Compare the tables that rc_correlation.tcl wrote.

usage: rc_correlation.py EXTRACTED ESTIMATE [ESTIMATE ...]

For each estimate, nets are binned by their estimated wire capacitance,
signal and clock nets apart (a clock net's name holds 'clk'), and each bin
gives the ratios of extracted to estimated wire capacitance and worst wire
delay. Every table's slack lines are listed. A table that is missing, empty
or holds a line that does not parse stops the summary.
"""

import sys

BINS = [(2, 5), (5, 10), (10, 20), (20, 50), (50, 1000)]


def load(path):
    header, slack, nets = "", [], {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"rc_correlation.py: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if line.startswith("#"):
                header = line[1:].strip()
            elif fields[:1] == ["slack"] and len(fields) == 6:
                slack.append(f"{fields[1]:6s} WNS {float(fields[3]):8.1f} ps  TNS {float(fields[5]):9.1f} ps")
            elif fields[:1] == ["net"] and len(fields) == 6:
                nets[fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
            else:
                sys.exit(f"rc_correlation.py: {path}:{number} does not parse: {line.rstrip()}")
    if not header or len(slack) != 2 or not nets:
        sys.exit(f"rc_correlation.py: {path} lacks its header, slack lines or nets")
    return header, slack, nets


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__.strip().splitlines()[2])
    tables = [load(path) for path in argv[1:]]
    extracted, estimate = tables[0][2], tables[1][2]
    for header, slack, nets in tables:
        print(header)
        for line in slack:
            print("  " + line)
    for header, _, estimate in tables[1:]:
        print()
        print(f"Extracted against {header}:")
        print(f"{'nets':6s} {'estimate fF':>12s} {'count':>6s} {'cap ratio':>10s} "
              f"{'delay est ps':>13s} {'delay ext ps':>13s} {'delay ratio':>12s}")
        for kind in ("signal", "clock"):
            names = [name for name in estimate if name in extracted and ("clk" in name) == (kind == "clock")]
            for low, high in BINS:
                chosen = [name for name in names if low <= estimate[name][1] < high]
                if not chosen:
                    continue
                cap_est = sum(estimate[name][1] for name in chosen)
                cap_ext = sum(extracted[name][1] for name in chosen)
                delay_est = sum(estimate[name][2] for name in chosen)
                delay_ext = sum(extracted[name][2] for name in chosen)
                delay_ratio = f"{delay_ext / delay_est:.2f}" if delay_est > 0 else "n/a"
                print(f"{kind:6s} {f'{low}-{high}':>12s} {len(chosen):6d} {cap_ext / cap_est:10.2f} "
                      f"{delay_est / len(chosen):13.1f} {delay_ext / len(chosen):13.1f} {delay_ratio:>12s}")
    missing = sum(1 for name in estimate if name not in extracted)
    print(f"\n{missing} of {len(estimate)} estimated nets have no extracted row (under 1 fF or not timed there)")


if __name__ == "__main__":
    main(sys.argv)
