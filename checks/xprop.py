#!/usr/bin/env python3
"""Runs a tile bench run in four states and fails on any unknown control
output after reset, or an unknown uplink bit after the first sample word."""

import argparse
import json
import re
import sys

from simulation import ROOT, CheckError, cell_models, run

PARTITIONS = 4


def file_list(design, netlists, listing, monitors=True, extra=()):
    bench = design["bench"]
    if netlists:
        files = cell_models([ROOT / path for path in netlists], listing.parent) + list(netlists)
    else:
        files = list(design["files"])
        files.append("tb/ICGx1_ASAP7_75t_R.sv")
    files += ["rtl/models/fakeregfile_64x64.sv", "rtl/models/fakeram_256x128.sv"]
    files += bench["files"]
    if monitors:
        files.append("checks/xprop_monitor.sv")
    files += extra
    for path in files:
        if not (ROOT / path).is_file():
            raise CheckError(f"{path} is missing")
    defines = [f"+define+{name}" for name in (design.get("defines") or []) + (bench.get("defines") or [])]
    listing.write_text("\n".join(defines + files) + "\n")
    return listing


def judge(returncode, text):
    faults = []
    if returncode != 0:
        faults.append(f"simulator exited with {returncode}")
    lines = text.strip().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        faults.append("the bench gave no verdict")
    elif verdicts[-1] != "BENCH PASS" or len(verdicts) > 1:
        faults.append(f"bench verdict: {verdicts[-1]}")
    unknown_lines = [line for line in lines if line.startswith("XPROP UNKNOWN")]
    faults += unknown_lines[:10]
    summaries = re.findall(r"^XPROP SUMMARY (\S+) checked (\d+) unknown (\d+)(?: samples (\d+))?$", text, re.M)
    tiles = [summary for summary in summaries if summary[3]]
    parts = [summary for summary in summaries if not summary[3]]
    if len(tiles) != 1 or len(parts) != PARTITIONS:
        faults.append(f"{len(tiles)} tile and {len(parts)} partition monitors reported, 1 and {PARTITIONS} expected")
    for scope, checked, unknowns, samples in summaries:
        if int(checked) == 0:
            faults.append(f"{scope} checked no cycle, so the reset was never seen")
        if int(unknowns):
            faults.append(f"{scope}: unknown outputs in {unknowns} cycles")
        if samples and int(samples) == 0:
            faults.append(f"{scope}: no sample word, so ul_data was never checked whole")
    return summaries, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--plusargs", default="+test=fill")
    parser.add_argument("--netlist", action="append", default=[],
                        help="simulate these netlists instead of the RTL (partition first)")
    parser.add_argument("--extra", action="append", default=[], help="more files for the bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command line with {files}, {top}, {timescale} and {plusargs}")
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()

    out_dir = ROOT / args.out
    out_dir.mkdir(parents=True, exist_ok=True)
    log = out_dir / "sim.log"
    try:
        design = json.loads((ROOT / args.design).read_text())
        listing = file_list(design, args.netlist, out_dir / "files.f", extra=args.extra)
        command = args.simulator.format(files=listing, top=design["bench"]["top"], plusargs=args.plusargs,
                                         timescale=design["bench"].get("timescale") or "1ns/1ps")
        returncode, text = run(command, log, args.timeout)
        summaries, faults = judge(returncode, text)
    except CheckError as error:
        print(f"XPROP FAIL: {error}")
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"XPROP FAIL: cannot run: {error}")
        return 1

    source = "netlists" if args.netlist else "RTL"
    print(f"four-state run {args.plusargs} on the {source}, log {log.relative_to(ROOT)}")
    for scope, checked, unknowns, samples in summaries:
        print(f"  {scope:40} {checked:>6} cycles checked, {unknowns} unknown")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("XPROP FAIL")
        return 1
    print("XPROP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
