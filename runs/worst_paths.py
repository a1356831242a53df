#!/usr/bin/env python3
"""Prints the worst three setup paths at SS and hold paths at FF of each mode
of a sign-off run, as an rst table for the run records."""

import argparse
import re
import sys
from pathlib import Path

CASES = [("SS", "setup"), ("FF", "hold")]


def paths(report):
    text = report.read_text()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end_match = re.search(r"Endpoint: (\S+)", block)
        slack_match = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not end_match or not slack_match:
            raise ValueError(f"{report}: a path without endpoint or slack")
        arrival = block.split("data arrival time")[0]
        launch = arrival.split("/CLK (")[-1] if "/CLK (" in arrival else arrival
        stages = len(re.findall(r"^\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+ [\^v] \S+/\S+ \(", launch, re.M))
        found.append((start, end_match.group(1), float(slack_match.group(1)) * 1000, stages))
    if not found:
        raise ValueError(f"{report}: no path")
    return sorted(found, key=lambda path: path[2])[:3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder, such as build/signoff/mbf_tile")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    rows = []
    try:
        for mode in args.modes:
            for corner, check in CASES:
                report = Path(args.run) / "timing" / mode / corner / f"{check}.rpt"
                rows += [(mode, f"{check} {corner}", *path) for path in paths(report)]
    except (OSError, ValueError) as error:
        print(f"worst paths: {error}", file=sys.stderr)
        return 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 10 10 33 33 8 6")
    print()
    print("   * - Mode\n     - Check\n     - Start\n     - End\n     - Slack (ps)\n     - Stages")
    for mode, check, start, end, slack, stages in rows:
        print(f"   * - {mode}\n     - {check}\n     - ``{start}``\n     - ``{end}``\n"
              f"     - {slack:+.1f}\n     - {stages}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
