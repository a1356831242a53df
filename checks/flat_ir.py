#!/usr/bin/env python3
"""Static IR drop of the tile with every partition copy flat, each cell at its
own place and power, and the drop that the top adds at each partition."""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NETS = ("VDD", "VSS")
SUPPLY_VOLTS = 0.7

# macro power that the specification sets for IR drop (the plan's power
# section); the kit's views hold placeholders
SPECIFICATION_MACRO_WATTS = {"fakeregfile_64x64": 1.2e-3, "fakeram_256x128": 3.0e-3}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)((?:\s+\S+)?)\s*\)")


def read_def(path):
    """Header, vias, components and the supply nets' wiring of a DEF."""
    text = path.read_text()
    sections = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        sections[name] = match.group(1)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no units or die area")

    vias = [statement.strip() for statement in sections["VIAS"].split(";") if statement.strip()]
    components = []
    for statement in sections["COMPONENTS"].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise ValueError(f"{path}: unread component '{statement[:80]}'")
        components.append(match.groups())
    wiring = {}
    for statement in sections["SPECIALNETS"].split(";"):
        lines = [line.strip() for line in statement.strip().splitlines() if line.strip()]
        if not lines:
            continue
        match = re.match(r"- (\S+)", lines[0])
        if not match:
            raise ValueError(f"{path}: unread supply net '{lines[0][:80]}'")
        segments = []
        for line in lines:
            route = re.search(r"(?:\+ ROUTED|NEW) (.*)$", line)
            if route:
                segments.append(route.group(1))
            elif not line.startswith("-") and not line.startswith("+ USE"):
                raise ValueError(f"{path}: unread supply wiring '{line[:80]}'")
        wiring[match.group(1)] = segments
    return {"units": int(units.group(1)), "die": die.group(0), "vias": vias,
            "components": components, "wiring": wiring}


def shift(segment, dx, dy):
    def moved(match):
        x, y, extension = match.groups()
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{extension} )"
    return POINT.sub(moved, segment)


def read_powers(path):
    powers = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows)
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ValueError(f"{path}: unexpected header {header}")
        for row in rows:
            powers[row[0]] = (row[1], float(row[-1]))
    return powers


def read_voltages(path):
    voltages = {}
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[0] != "Instance" or header[-1] != "Voltage":
            raise ValueError(f"{path}: unexpected header {header}")
        for row in rows:
            name = row[0].replace("\\", "")
            voltage = float(row[-1])
            voltages[name] = min(voltage, voltages.get(name, voltage))
    return voltages


def write_def(path, design, source, vias, components, wiring):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             f"UNITS DISTANCE MICRONS {source['units']} ;", source["die"], f"VIAS {len(vias)} ;"]
    lines += [f"    {via} ;" for via in vias]
    lines += ["END VIAS", f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines.append(f"SPECIALNETS {len(NETS)} ;")
    for net in NETS:
        use = "POWER" if net == "VDD" else "GROUND"
        segments = wiring[net]
        lines.append(f"    - {net} ( * {net} ) + USE {use}")
        lines.append(f"      + ROUTED {segments[0]}")
        lines.extend(f"      NEW {segment}" for segment in segments[1:])
        lines.append("      ;")
    lines += ["END SPECIALNETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_sources(folder, wiring, units, layer, feed):
    """Feed points along every strap of the layer, or at both ends of each."""
    for net in NETS:
        points = []
        for segment in wiring[net]:
            match = re.match(rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", segment)
            if not match:
                continue
            width, x0, y0 = (int(value) for value in match.groups()[:3])
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            length = max(abs(x1 - x0), abs(y1 - y0))
            steps = [width // 2, length - width // 2]
            if feed == "straps":
                steps = range(width // 2, length - width // 2 + 1, width)
            for step in steps:
                fraction = step / length
                points.append((x0 + fraction * (x1 - x0), y0 + fraction * (y1 - y0), width))
        if not points:
            raise ValueError(f"no {layer} straps on {net}")
        volts = SUPPLY_VOLTS if net == "VDD" else 0.0
        (folder / f"{net}.vsrc").write_text("".join(
            f"{x / units:.3f},{y / units:.3f},{width / units:.3f},{volts}\n" for x, y, width in points))


def write_pin_sources(folder, path, units, layer):
    """Feed points at the centre of each supply pin shape on the layer."""
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS\n", path.read_text(), re.S | re.M)
    if not pins:
        raise ValueError(f"{path}: no PINS section")
    for net in NETS:
        points = []
        for statement in pins.group(1).split(";"):
            if not re.match(rf"\s*- \S+ \+ NET {net} ", statement):
                continue
            for port in statement.split("+ PORT")[1:]:
                shape = re.search(rf"\+ LAYER {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", port)
                if not shape or not place:
                    raise ValueError(f"{path}: unread {net} pin port '{' '.join(port.split())[:80]}'")
                x0, y0, x1, y1 = (int(value) for value in shape.groups())
                x, y = (int(value) for value in place.groups())
                points.append((x + (x0 + x1) / 2, y + (y0 + y1) / 2, min(x1 - x0, y1 - y0)))
        if not points:
            raise ValueError(f"{path}: no {layer} pins on {net}")
        volts = SUPPLY_VOLTS if net == "VDD" else 0.0
        (folder / f"{net}.vsrc").write_text("".join(
            f"{x / units:.3f},{y / units:.3f},{width / units:.3f},{volts}\n" for x, y, width in points))


def analyze(folder, command, powers):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "powers.tsv", "w") as handle:
        handle.writelines(f"{name}\t{watts:.6e}\n" for name, watts in powers)
    log = folder / "flat_ir.log"
    environment = {**os.environ, "FLAT_DIR": str(folder), "SUPPLY_VOLTS": str(SUPPLY_VOLTS)}
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or "flat IR finished" not in log.read_text():
        print(log.read_text()[-2000:])
        raise RuntimeError(f"the analysis in {folder} did not finish")
    drops = {}
    for net in NETS:
        voltages = read_voltages(folder / f"{net}.voltage.csv")
        missing = [name for name, _ in powers if name.replace("\\", "") not in voltages]
        if missing:
            raise RuntimeError(f"{folder}: {len(missing)} cells have no {net} voltage, such as {missing[0]}")
        drops[net] = {name: 100 * (SUPPLY_VOLTS - volts if net == "VDD" else volts) / SUPPLY_VOLTS
                      for name, volts in voltages.items()}
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-dir", default="build/flow/mbf_part")
    parser.add_argument("--tile-dir", default="build/flow/mbf_tile")
    parser.add_argument("--part-signoff", default="build/signoff/mbf_part")
    parser.add_argument("--tile-signoff", default="build/signoff/mbf_tile")
    parser.add_argument("--part-limits", default="signoff/mbf_part.limits.toml")
    parser.add_argument("--tile-limits", default="signoff/mbf_tile.limits.toml")
    parser.add_argument("--feed", choices=("straps", "ends"), default="straps")
    parser.add_argument("--macro-load", choices=("specification", "added"), default="specification",
                        help="macros at the specification's power, or at their Liberty power with the "
                             "limits' macro_mw added, as sign-off takes them")
    parser.add_argument("--out", default="build/checks/flat_ir")
    parser.add_argument("--pnr", required=True, help="command line that runs a Tcl script")
    args = parser.parse_args()
    out = ROOT / args.out / f"{args.feed}_{args.macro_load}"
    command = shlex.split(args.pnr) + [str(ROOT / "checks" / "flat_ir.tcl")]

    part_limits = tomllib.loads((ROOT / args.part_limits).read_text())
    tile_limits = tomllib.loads((ROOT / args.tile_limits).read_text())
    part_limit = part_limits["limits"]["ir_drop_pct"]
    top_limit = tile_limits["limits"]["ir_drop_pct"]
    macro_watts = {master: milliwatts / 1000 for limits in (part_limits, tile_limits)
                   for master, milliwatts in limits.get("power", {}).get("macro_mw", {}).items()}

    part = read_def(ROOT / args.part_dir / "final.def")
    tile = read_def(ROOT / args.tile_dir / "final.def")
    if part["units"] != tile["units"]:
        sys.exit("flat IR: the levels' DEF units differ")
    part_powers = read_powers(ROOT / args.part_signoff / "power" / "instances.tsv")
    tile_powers = read_powers(ROOT / args.tile_signoff / "power" / "instances.tsv")

    # Each cell draws its power from the sign-off run of its level, and each
    # macro the specification's figure in place of its Liberty power, or
    # that power with the limits' addition.
    faults = []

    def load(powers, name, master):
        key = name.replace("\\", "")
        if key not in powers:
            faults.append(f"no power for {key}")
            return 0.0
        cell, watts = powers[key]
        if cell != master:
            faults.append(f"{key} is {master} in the layout and {cell} in the power report")
        if args.macro_load == "added":
            return watts + macro_watts.get(master, 0.0)
        return SPECIFICATION_MACRO_WATTS.get(master, watts)

    partitions = []
    tile_cells = []
    for name, master, x, y, orient in tile["components"]:
        if re.fullmatch(r"u_part\d+", name):
            if orient != "N":
                faults.append(f"{name} is placed {orient}, and only unrotated copies are read")
            partitions.append((name, int(x), int(y)))
        else:
            tile_cells.append((name, master, x, y, orient, load(tile_powers, name, master)))
    part_cells = [(name, master, x, y, orient, load(part_powers, name, master))
                  for name, master, x, y, orient in part["components"]]
    if len(partitions) != 4:
        faults.append(f"found {len(partitions)} partitions in the tile")
    if faults:
        print("\n".join(faults[:20]))
        sys.exit(f"flat IR: {len(faults)} faults in the inputs")

    # the partition alone, fed at its M6 pins as in its own sign-off
    alone_dir = out / "partition"
    alone_dir.mkdir(parents=True, exist_ok=True)
    cells = [cell for cell in part_cells if cell[5] > 0]
    write_def(alone_dir / "flat.def", "mbf_part_alone", part, part["vias"],
              [f"- {name} {master} + FIXED ( {x} {y} ) {orient} ;" for name, master, x, y, orient, _ in cells],
              part["wiring"])
    write_pin_sources(alone_dir, ROOT / args.part_dir / "final.def", part["units"], "M6")
    alone = analyze(alone_dir, command, [(cell[0], cell[5]) for cell in cells])

    # the tile with every partition copy in place
    flat_dir = out / "tile"
    flat_dir.mkdir(parents=True, exist_ok=True)
    rename = {}
    vias = list(tile["vias"])
    for via in part["vias"]:
        name = via.split()[1]
        rename[name] = f"part_{name}"
        vias.append(via.replace(f"- {name} ", f"- part_{name} ", 1))
    via_pattern = re.compile(r"\b(" + "|".join(map(re.escape, rename)) + r")\b")
    components = []
    powers = []
    for name, master, x, y, orient, watts in tile_cells:
        if watts > 0:
            components.append(f"- {name} {master} + FIXED ( {x} {y} ) {orient} ;")
            powers.append((name, watts))
    wiring = {net: list(tile["wiring"][net]) for net in NETS}
    for partition, dx, dy in sorted(partitions):
        for name, master, x, y, orient, watts in cells:
            components.append(f"- {partition}.{name} {master} + FIXED ( {int(x) + dx} {int(y) + dy} ) {orient} ;")
            powers.append((f"{partition}.{name}", watts))
        for net in NETS:
            wiring[net] += [via_pattern.sub(lambda match: rename[match.group(1)], shift(segment, dx, dy))
                            for segment in part["wiring"][net]]
    write_def(flat_dir / "flat.def", "mbf_tile_flat", tile, vias, components, wiring)
    write_sources(flat_dir, tile["wiring"], tile["units"], "M9", args.feed)
    flat = analyze(flat_dir, command, powers)

    # drops, flat, and the top's share: at its own cells the whole drop, at a
    # partition cell the drop beyond that of the partition alone
    status = 0
    feed = "along every M9 strap" if args.feed == "straps" else "at both ends of every M9 strap"
    print(f"flat IR drop, fed {feed}: {len(powers)} cells drawing "
          f"{sum(watts for _, watts in powers) * 1000:.1f} mW, macros at "
          + ("the specification's power" if args.macro_load == "specification" else
             "their Liberty power with the limits' macro power added"))
    print(f"{'net':4} {'check':22} {'drop %':>7} {'limit %':>8}  result  where")
    for net in NETS:
        rows = []
        worst = max(alone[net], key=alone[net].get)
        rows.append(("partition alone", alone[net][worst], part_limit, worst))
        worst = max(flat[net], key=flat[net].get)
        rows.append(("tile flat", flat[net][worst], part_limit + top_limit, worst))
        share, where = 0.0, ""
        for name, drop in flat[net].items():
            match = re.match(r"(u_part\d+)\.(.*)$", name)
            if match:
                drop -= alone[net][match.group(2)]
            if drop > share:
                share, where = drop, name
        rows.append(("top's share", share, top_limit, where))
        for check, drop, limit, where in rows:
            result = "ok" if drop <= limit else "FAIL"
            if result == "FAIL":
                status = 1
            print(f"{net:4} {check:22} {drop:7.2f} {limit:8.2f}  {result:6}  {where}")
    print("FLAT IR PASS" if status == 0 else "FLAT IR FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
