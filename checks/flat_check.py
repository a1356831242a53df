#!/usr/bin/env python3
"""Reads the flat timing of the tile and fails on negative slack, on a
partition port whose top side takes more than its budget, or on a missing
or stale report."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
PORT_GROUPS = ("fe_data*", "prm_*", "fe_phase*", "rst_n*", "sum_*")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-dir", default="build/flow/mbf_part")
    parser.add_argument("--tile-dir", default="build/flow/mbf_tile")
    parser.add_argument("--flat-dir", help="reports of the flat timing, by default in the tile's folder")
    args = parser.parse_args()
    flat_dir = ROOT / (args.flat_dir or f"{args.tile_dir}/flat")
    netlists = [ROOT / args.part_dir / "final.v", ROOT / args.tile_dir / "final.v"]

    faults = []
    rows = []
    for netlist in netlists:
        if not netlist.is_file():
            faults.append(f"{netlist.relative_to(ROOT)} is missing")
    newest = max((netlist.stat().st_mtime for netlist in netlists if netlist.is_file()), default=0)

    for mode in MODES:
        path = flat_dir / f"flat.{mode}.metrics"
        name = path.relative_to(ROOT)
        if not path.is_file():
            faults.append(f"{name} is missing")
            continue
        if path.stat().st_mtime < newest:
            faults.append(f"{name} is older than the netlists")
        values = dict(line.split() for line in path.read_text().splitlines() if len(line.split()) == 2)
        for corner in CORNERS:
            for check in ("setup", "hold"):
                key = f"{check}_wns_{corner}"
                text = values.get(key)
                try:
                    slack = float(text)
                except (TypeError, ValueError):
                    faults.append(f"{name}: {key} is {text or 'missing'}")
                    rows.append((mode, corner, check, "-", "FAIL"))
                    continue
                rows.append((mode, corner, check, f"{slack:.1f}", "ok" if slack >= 0 else "FAIL"))
                if slack < 0:
                    faults.append(f"{name}: {key} {slack:.1f} ps")

        boundary = flat_dir / f"flat.{mode}.boundary.rpt"
        if not boundary.is_file():
            faults.append(f"{boundary.relative_to(ROOT)} is missing")
            continue
        seen = set()
        for line in boundary.read_text().splitlines()[1:]:
            fields = line.split()
            if len(fields) != 8:
                faults.append(f"{boundary.relative_to(ROOT)}: unread line '{line}'")
                continue
            partition, group, _, share, budget, left, slack, pin = fields
            seen.add((partition, group))
            if float(slack) < 0:
                faults.append(f"{mode} {pin}: slack {slack} ps")
            # the budgets are shares of the functional period
            if mode == "func" and float(left) < 0:
                faults.append(f"{mode} {pin}: the top takes {share} ps of its {budget} ps")
        missing = [f"{partition} {group}" for partition in PARTITIONS for group in PORT_GROUPS
                   if (partition, group) not in seen]
        if missing:
            faults.append(f"{boundary.relative_to(ROOT)} lacks {', '.join(missing[:4])}")

    print(f"{'mode':6} {'corner':6} {'check':6} {'slack ps':>9}  result")
    for mode, corner, check, slack, result in rows:
        print(f"{mode:6} {corner:6} {check:6} {slack:>9}  {result}")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("FLAT TIMING FAIL")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
