#!/usr/bin/env python3
"""Runs one run of the tile bench on the RTL and keeps its log for the
targets table. Fails unless the run ends with BENCH PASS."""

import argparse
import json
import sys

from simulation import ROOT, CheckError, run
from xprop import file_list


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--simulator", required=True, help="command line with {files}, {top}, {timescale} and {plusargs}")
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()

    log = ROOT / args.log
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads((ROOT / args.design).read_text())
        listing = file_list(design, [], log.with_suffix(".f"), monitors=False)
        command = args.simulator.format(files=listing, top=design["bench"]["top"], plusargs=args.plusargs,
                                         timescale=design["bench"].get("timescale") or "1ns/1ps")
        returncode, text = run(command, log, args.timeout)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"BENCH RUN FAIL {args.plusargs}: {error}")
        return 1
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if returncode != 0 or verdicts != ["BENCH PASS"]:
        print(f"BENCH RUN FAIL {args.plusargs}: exit {returncode}, verdict {verdicts[-1] if verdicts else 'none'}")
        return 1
    print(f"bench run {args.plusargs}: BENCH PASS, log {args.log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
