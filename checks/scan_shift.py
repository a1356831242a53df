#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a routed netlist and checks
each chain's length and inversion against the stitch record."""

import argparse
import re
import sys

from simulation import ROOT, CheckError, cell_models, run

MARGIN = 256


def stitch_record(level_dir, record=None):
    log = record or level_dir / "4_place.log"
    if not log.is_file():
        raise CheckError(f"no stitch record: {log} is missing")
    records = re.findall(r"^scan chains: ([\d ]+)$", log.read_text(), re.M)
    if len(records) != 1:
        raise CheckError(f"{log}: expected one 'scan chains:' line, found {len(records)}")
    netlist = level_dir / "final.v"
    if not netlist.is_file():
        raise CheckError(f"{netlist} is missing")
    if log.stat().st_mtime > netlist.stat().st_mtime:
        raise CheckError(f"{log} is newer than {netlist}, so the record does not describe the netlist")
    return [int(length) for length in records[0].split()]


def first_port(design):
    settings = (ROOT / "flow/settings" / f"{design}.tcl").read_text()
    match = re.search(r"^set scan_first_port (\d+)", settings, re.M)
    if not match:
        raise CheckError(f"flow/settings/{design}.tcl sets no scan_first_port")
    return int(match.group(1))


def expected_chains(level, part_dir, tile_dir, part_record, tile_record):
    part = stitch_record(part_dir, part_record)
    if level == "part":
        start = first_port("mbf_part")
        return {start + chain: length for chain, length in enumerate(part)}
    tile = stitch_record(tile_dir, tile_record)
    chains = {}
    for partition in range(4):
        for chain, length in enumerate(part):
            chains[4 * partition + chain] = length
    start = first_port("mbf_tile")
    for chain, length in enumerate(tile):
        chains[start + chain] = length
    return chains


def simulate(command, level, cycles, files, out_dir, timeout):
    config = out_dir / "level.svh"
    config.write_text(("`define SCAN_TILE\n" if level == "tile" else "") + f"`define SHIFT_CYCLES {cycles}\n")
    file_list = out_dir / "files.f"
    file_list.write_text("\n".join([str(config)] + files) + "\n")
    run_command = command.format(files=file_list, top="scan_shift_tb")
    log = out_dir / "sim.log"
    result, text = run(run_command, log, timeout)
    if result != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"simulation exited with {result}, see {log}\n{tail}")
    if not re.search(r"^SHIFT DONE$", text, re.M):
        raise CheckError(f"simulation ended before the last shift cycle, see {log}")
    lines = re.findall(r"^SHIFT (\d+) ([01xzXZ]+) ([01]+)$", text, re.M)
    if len(lines) != cycles:
        raise CheckError(f"{log}: {len(lines)} shift cycles read, {cycles} expected")
    return [(output.lower(), inputs) for _, output, inputs in lines]


def measure(trace, bit):
    """Finds the delay and inversion under which the chain's output repeats
    its input in every cycle from the delay on."""
    width = len(trace[0][1])
    outputs = [cycle[0][width - 1 - bit] for cycle in trace]
    inputs = [int(cycle[1][width - 1 - bit]) for cycle in trace]
    for delay in range(1, len(trace) - MARGIN // 2):
        first = outputs[delay]
        if first not in "01":
            continue
        inversion = int(first) ^ inputs[0]
        if all(outputs[cycle] == str(inputs[cycle - delay] ^ inversion) for cycle in range(delay, len(trace))):
            return delay, inversion
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "tile"], required=True)
    parser.add_argument("--part-dir", default="build/flow/mbf_part")
    parser.add_argument("--tile-dir", default="build/flow/mbf_tile")
    parser.add_argument("--part-record", help="the partition's stitch record, if not its placement log")
    parser.add_argument("--tile-record", help="the tile's stitch record, if not its placement log")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command line with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    part_dir = ROOT / args.part_dir
    tile_dir = ROOT / args.tile_dir
    out_dir = ROOT / args.out
    out_dir.mkdir(parents=True, exist_ok=True)

    try:
        part_record = ROOT / args.part_record if args.part_record else None
        tile_record = ROOT / args.tile_record if args.tile_record else None
        chains = expected_chains(args.level, part_dir, tile_dir, part_record, tile_record)
        netlists = [part_dir / "final.v"] + ([tile_dir / "final.v"] if args.level == "tile" else [])
        files = cell_models(netlists, out_dir)
        files += [str(ROOT / "rtl/models/fakeregfile_64x64.sv"), str(ROOT / "rtl/models/fakeram_256x128.sv")]
        files += [str(netlist) for netlist in netlists]
        files.append(str(ROOT / "checks/scan_shift_tb.sv"))
        cycles = max(chains.values()) + MARGIN
        trace = simulate(args.simulator, args.level, cycles, files, out_dir, args.timeout)
    except CheckError as error:
        print(f"SCAN SHIFT FAIL {args.level}: {error}")
        return 1

    design = "mbf_tile" if args.level == "tile" else "mbf_part"
    print(f"{design}: {cycles} shift cycles")
    print(f"{'chain':>5} {'record':>7} {'length':>7} {'inverts':>8}  result")
    failures = 0
    lengths = {}
    for port, recorded in sorted(chains.items()):
        length, inversion = measure(trace, port)
        expected_inversion = recorded % 2
        if length is None:
            result = "pattern did not arrive"
        elif length != recorded:
            result = "length differs from the record"
        elif inversion != expected_inversion:
            result = "inversion differs from the record"
        else:
            result = "ok"
        failures += result != "ok"
        lengths[port] = length
        shown = "-" if length is None else str(length)
        inverts = "-" if inversion is None else ("yes" if inversion else "no")
        print(f"{port:>5} {recorded:>7} {shown:>7} {inverts:>8}  {result}")

    summary = (out_dir / "lengths.txt")
    summary.write_text("".join(f"{port} {lengths[port]}\n" for port in sorted(lengths)
                               if lengths[port] is not None))
    if failures:
        print(f"SCAN SHIFT FAIL {args.level}: {failures} of {len(chains)} chains")
        return 1
    print(f"SCAN SHIFT PASS {args.level}: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
