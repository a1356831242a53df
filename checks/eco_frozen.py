#!/usr/bin/env python3
"""Checks that an ECO left the partition's abstract and the top's layout as
they were: the partition's LEF (size, every pin shape, obstruction layers)
equals the frozen one, and the top cell of the tile's stream holds the same
shapes and the same placed instances, only the partition's own cell may
differ."""

import argparse
import re
import sys

import klayout.db as db


def lef_view(path, macro):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no MACRO {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        if not shapes:
            raise ValueError(f"{path}: pin {pin.group(1)} has no shape")
        pins[pin.group(1)] = sorted(shapes)
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    layers = sorted(set(re.findall(r"LAYER (\S+)", obstruction.group(1)))) if obstruction else []
    if not pins:
        raise ValueError(f"{path}: no PIN")
    return (float(size.group(1)), float(size.group(2))), pins, layers


def compare_lef(frozen, changed, macro):
    faults = []
    frozen_size, frozen_pins, frozen_layers = lef_view(frozen, macro)
    size, pins, layers = lef_view(changed, macro)
    if size != frozen_size:
        faults.append(f"size {size} differs from {frozen_size}")
    for name in sorted(set(frozen_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in frozen_pins:
            faults.append(f"pin {name} is new")
        elif pins[name] != frozen_pins[name]:
            moved = [shape for shape in pins[name] if shape not in frozen_pins[name]]
            faults.append(f"pin {name}: {len(moved)} shapes differ, first {moved[:1]}")
    if layers != frozen_layers:
        faults.append(f"obstruction layers {layers} differ from {frozen_layers}")
    return faults, len(pins)


def top_view(path, top, block):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{path}: no cell {top}")
    instances = []
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if name != block:
            name = f"{name}:{layout.cell(instance.cell_index).bbox()}"
        instances.append((name, str(instance.trans)))
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = region
    return sorted(instances), shapes, layout.dbu


def compare_top(frozen, changed, top, block):
    faults = []
    frozen_instances, frozen_shapes, frozen_dbu = top_view(frozen, top, block)
    instances, shapes, dbu = top_view(changed, top, block)
    if dbu != frozen_dbu:
        faults.append(f"database unit {dbu} differs from {frozen_dbu}")
    if instances != frozen_instances:
        extra = [item for item in instances if item not in frozen_instances]
        faults.append(f"{len(extra)} of {len(instances)} top instances differ, first {extra[:1]}")
    for key in sorted(set(frozen_shapes) | set(shapes)):
        difference = frozen_shapes.get(key, db.Region()) ^ shapes.get(key, db.Region())
        if not difference.is_empty():
            faults.append(f"layer {key[0]}/{key[1]}: shapes differ over {difference.area() * dbu * dbu:.3f} um2")
    return faults, len(instances), len(shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--frozen-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--frozen-gds", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    try:
        lef_faults, pin_count = compare_lef(args.frozen_lef, args.lef, args.macro)
        top_faults, instance_count, layer_count = compare_top(args.frozen_gds, args.gds, args.top, args.macro)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FROZEN FAIL: {error}")
        return 1

    for fault in lef_faults + top_faults:
        print(f"  {fault}")
    print(f"{args.macro} LEF: {pin_count} pins, {'equal' if not lef_faults else 'CHANGED'}")
    print(f"{args.top} top cell: {instance_count} instances on {layer_count} layers, "
          f"{'equal' if not top_faults else 'CHANGED'}")
    if lef_faults or top_faults:
        print("FROZEN FAIL")
        return 1
    print("FROZEN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
