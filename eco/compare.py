"""Sets the routed partition's figures before and after the ECO side by side,
with the ECO run's own counts from its log."""
import argparse
import re

FIGURES = [
    "setup_wns_SS", "setup_wns_FF", "setup_tns", "hold_wns_SS", "hold_wns_FF", "hold_tns",
    "cells_without_taps", "cell_area", "utilization", "slvt_share",
]
LOG_LINES = r"^(eco: \d+ cells before, \d+ after.*|eco: \d+ nets to route|eco: \d+ s|eco: outline .*|scan chains: .*|" \
            r"router violations: .*|antenna violations: .*|wiring faults: .*)$"


def read_metrics(path):
    values = {}
    with open(path) as metrics:
        for line in metrics:
            name, value = line.split()
            values[name] = value
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the ECO run")
    parser.add_argument("--mode", nargs=3, action="append", default=[], metavar=("MODE", "BEFORE", "AFTER"))
    args = parser.parse_args()

    for mode, before_path, after_path in args.mode:
        before = read_metrics(before_path)
        after = read_metrics(after_path)
        print(f"[{mode}]")
        print(f"{'figure':<20} {'before':>12} {'after':>12}")
        for figure in FIGURES:
            print(f"{figure:<20} {before.get(figure, '-'):>12} {after.get(figure, '-'):>12}")
        print()

    with open(args.log) as log:
        lines = re.findall(LOG_LINES, log.read(), re.M)
    if not lines:
        raise SystemExit(f"{args.log}: no ECO figures")
    print("[eco]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
