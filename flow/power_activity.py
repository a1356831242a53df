#!/usr/bin/env python3
"""Runs the bench's workload on a stage netlist of one level, with the rest
of the tile as RTL, and writes the switching activity as SAIF for the power
estimate. Fails unless the run ends with BENCH PASS and the SAIF covers the
level's instance."""

import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from simulation import ROOT, CheckError, cell_models, run  # noqa: E402

# Scan inputs are held at 0 for the whole run. The bench drives scan_in with
# random bits, which would toggle the first register of every chain.
DUMP = """module power_activity_dump;
    initial begin
        force {bench}.dut.scan_en = 1'b0;
        force {bench}.dut.scan_in = '0;
        $dumpfile("{saif}");
        $dumpvars(0, {scope});
    end
endmodule

bind {bench} power_activity_dump u_power_activity_dump ();
"""

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def defines(path, module):
    return re.search(rf"^\s*module\s+{module}\b", (ROOT / path).read_text(), re.M) is not None


def file_list(tile, level_top, netlist, dump, out_dir):
    """The level's own RTL gives way to its netlist. Every other module of
    the tile stays RTL, and the macros run on their models."""
    rtl = [path for path in tile["files"] if not defines(path, level_top)]
    if len(rtl) != len(tile["files"]) - 1:
        raise CheckError(f"expected exactly one RTL file that defines {level_top}")
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/models").glob("*.sv"))
    if not models:
        raise CheckError("no macro models in rtl/models")
    files = cell_models([netlist], out_dir) + [str(netlist)] + rtl + models + tile["bench"]["files"] + [str(dump)]
    for path in files:
        if not (ROOT / path).is_file():
            raise CheckError(f"{path} is missing")
    listing = out_dir / "files.f"
    listing.write_text("\n".join(files) + "\n")
    return listing


def saif_length(path, scope):
    """Length of the run in ns, once the file is seen to hold the scope."""
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"the simulator wrote no activity to {path}")
    with path.open() as saif:
        head = saif.read(4096)
    duration = re.search(r"\(DURATION\s+([\d.]+)\s*\)", head)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*([a-z]+)\s*\)", head)
    if not duration or not timescale or timescale.group(2) not in UNITS:
        raise CheckError(f"{path} has no duration or time scale")
    depth = 0
    with path.open() as saif:
        for line in saif:
            match = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
            if match and match.group(1) == scope[depth]:
                depth += 1
                if depth == len(scope):
                    break
    if depth < len(scope):
        raise CheckError(f"{path} holds no {'.'.join(scope)}")
    return float(duration.group(1)) * int(timescale.group(1)) * UNITS[timescale.group(2)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "tile"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-design", default="design.json")
    parser.add_argument("--part-design", default="designs/mbf_part.json")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", required=True, help="build command line with {files}, {top}, {timescale} and {build}")
    parser.add_argument("--run", required=True, help="run command line with {build} and {plusargs}")
    parser.add_argument("--timeout", type=float, default=3600)
    args = parser.parse_args()

    out_dir = ROOT / args.out
    build_dir = out_dir / "obj"
    saif = out_dir / "activity.saif"
    record = out_dir / "activity.txt"
    shutil.rmtree(build_dir, ignore_errors=True)
    out_dir.mkdir(parents=True, exist_ok=True)
    saif.unlink(missing_ok=True)
    record.unlink(missing_ok=True)
    try:
        tile = json.loads((ROOT / args.tile_design).read_text())
        part = json.loads((ROOT / args.part_design).read_text())
        bench = tile["bench"]["top"]
        if args.level == "part":
            level_top = part["top"]
            scope = [bench] + part["bench"]["instance"].split(".")
        else:
            level_top = tile["top"]
            scope = [bench, "dut"]
        dump = out_dir / "activity_dump.sv"
        dump.write_text(DUMP.format(bench=bench, saif=saif, scope=".".join(scope)))
        listing = file_list(tile, level_top, ROOT / args.netlist, dump, out_dir)

        start = time.monotonic()
        command = args.build.format(files=listing, top=bench, build=build_dir,
                                    timescale=tile["bench"].get("timescale") or "1ns/1ps")
        returncode, _ = run(command, out_dir / "build.log", args.timeout)
        if returncode != 0:
            raise CheckError(f"the build exited with {returncode}, see {out_dir / 'build.log'}")
        built = time.monotonic()

        log = out_dir / "sim.log"
        returncode, text = run(args.run.format(build=build_dir, plusargs=args.plusargs), log, args.timeout)
        verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
        if returncode != 0 or verdicts != ["BENCH PASS"]:
            raise CheckError(f"exit {returncode}, verdict {verdicts[-1] if verdicts else 'none'}, see {log}")
        finished = time.monotonic()
        length_ns = saif_length(saif, scope)
    except CheckError as error:
        print(f"POWER ACTIVITY FAIL: {error}")
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"POWER ACTIVITY FAIL: cannot run: {error}")
        return 1

    # the compiled bench is large and rebuilt on every run
    shutil.rmtree(build_dir, ignore_errors=True)
    cycles = re.findall(r"^\w+: (\d+) cycles, ", text, re.M)
    record.write_text(f"scope {'/'.join(scope)}\nrun_ns {length_ns:.3f}\n"
                      f"cycles {cycles[-1] if cycles else 'unknown'}\nplusargs {args.plusargs}\n")
    print(f"activity of {'.'.join(scope)} on {args.netlist}, run {args.plusargs}")
    print(f"  whole run from time 0: {length_ns:.3f} ns, {cycles[-1] if cycles else 'unknown'} bench cycles")
    print(f"  build {built - start:.0f} s, run {finished - built:.0f} s")
    print(f"  {saif.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
