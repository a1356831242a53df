#!/usr/bin/env python3
"""Lists what a metal-only change altered between the base DEF and the
changed DEF: spare cells put to use, nets routed again with their metal
layers, and any cell that was added, removed, moved or resized."""

import argparse
import re
import sys
from collections import Counter


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    raise ValueError(f"{path}: component line not understood: {text[:80]}")
                components[match.group(1)] = match.groups()[1:]
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1]
                    nets[current] = []
                if current is not None:
                    nets[current].append(text)
    if not components or not nets:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    return components, {name: "\n".join(lines) for name, lines in nets.items()}


def pins(text):
    return set(re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]))


def layers(text):
    return sorted(set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    args = parser.parse_args()
    try:
        base_cells, base_nets = read_def(args.base)
        cells, nets = read_def(args.changed)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    resized = sorted(name for name in cells if name in base_cells and cells[name][0] != base_cells[name][0])
    moved = sorted(name for name in cells if name in base_cells and cells[name][2:] != base_cells[name][2:])
    print(f"cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            print(f"  {label} {name}")

    changed = sorted(name for name in nets if name in base_nets and nets[name] != base_nets[name])
    new = sorted(set(nets) - set(base_nets))
    gone = sorted(set(base_nets) - set(nets))
    print(f"nets: {len(changed)} routed again, {len(new)} new, {len(gone)} removed, of {len(base_nets)}")
    for name in changed + new:
        before = pins(base_nets.get(name, ""))
        after = pins(nets[name])
        joined = " ".join(f"{inst}/{pin}" for inst, pin in sorted(after - before))
        left = " ".join(f"{inst}/{pin}" for inst, pin in sorted(before - after))
        print(f"  {name}: layers {' '.join(layers(nets[name])) or 'none'}"
              + (f"; joined {joined}" if joined else "") + (f"; left {left}" if left else ""))
    for name in gone:
        print(f"  {name}: removed")

    used = Counter()
    for name in changed + new:
        for inst, pin in pins(nets[name]) - pins(base_nets.get(name, "")):
            if inst.startswith("spare_"):
                used[inst] += 1
    print(f"spare cells used: {len(used)}")
    for inst in sorted(used):
        print(f"  {inst} {cells[inst][0]}")
    return 1 if added or removed or resized or moved else 0


if __name__ == "__main__":
    sys.exit(main())
