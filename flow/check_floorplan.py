"""Holds a placed design and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import subprocess
import sys

# routing layers of the specification, by level
TOP_LAYER = {"mbf_part": "M6", "mbf_tile": "M7"}
SUPPLY_PIN_LAYER = {"mbf_part": "M6", "mbf_tile": "M9"}
ALLOWED_ORIENTATIONS = {"N", "S", "FN", "FS"}
CHAIN_BALANCE = 0.05


def read_settings(design, path):
    script = f"""
        set design {design}
        source flow/settings/common.tcl
        source {path}
        foreach name [lsort [info globals]] {{
            if {{[array exists $name] || $name in {{env argv argv0 argc tcl_interactive}}}} continue
            puts "$name\\t[set $name]"
        }}
    """
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "units": 1000.0}
    with open(path) as source:
        text = source.read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["units"] for value in die.groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "orient": orient,
                "x": int(x) / design["units"], "y": int(y) / design["units"]}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][unescape(match.group(1))] = {"master": match.group(2), "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"(PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"USE (\S+)", entry)
        pin = {"use": use.group(1) if use else "SIGNAL"}
        if layer and placed:
            offset = [int(value) for value in layer.groups()[1:]]
            x, y = int(placed.group(2)), int(placed.group(3))
            pin.update(layer=layer.group(1),
                       x=(x + (offset[0] + offset[2]) / 2) / design["units"],
                       y=(y + (offset[1] + offset[3]) / 2) / design["units"])
        design["pins"][unescape(name.group(1))] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        design["nets"][unescape(name.group(1))] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return design


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Check:
    def __init__(self):
        self.faults = []

    def expect(self, condition, message):
        if not condition:
            self.faults.append(message)


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_chains(design, settings, check, report):
    count = int(settings["scan_chain_count"])
    first_port = int(settings["scan_first_port"])
    scan_loads = {}
    repeaters = {}
    outputs = {}
    port_nets = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "SI":
                scan_loads[net] = inst
            elif inst == "PIN":
                port_nets.setdefault(net, []).append(pin)
            elif pin in {"QN", "Y"}:
                outputs[inst] = net
            elif pin == "A" and (re.match(r"(BUF|INV|HB)", master) or inst.startswith("scan_out_")):
                repeaters.setdefault(net, []).append(inst)

    def next_flop(net):
        """Follows buffers and inverters from a net to the scan input that it reaches."""
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in scan_loads:
                return scan_loads[current], visited
            frontier += [outputs[inst] for inst in repeaters.get(current, []) if inst in outputs]
        return None, visited

    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    plain = [name for name, component in design["components"].items() if component["master"].startswith("DFF")]
    check.expect(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    seen = set()
    lengths = []
    for chain in range(count):
        port = first_port + chain
        net = next((net for net, terms in design["nets"].items() if ("PIN", f"scan_in[{port}]") in terms), None)
        length = 0
        while net is not None and length <= len(flops):
            inst, reached = next_flop(net)
            if inst is None:
                break
            seen.add(inst)
            length += 1
            net = outputs.get(inst)
        ends = net is not None and any(f"scan_out[{port}]" in port_nets.get(item, []) for item in reached)
        check.expect(ends, f"chain {port} does not end at scan_out[{port}]")
        lengths.append(length)
    report.append(f"scan chains: {lengths}")
    check.expect(seen == flops, f"{len(flops - seen)} scan flops are on no chain")
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.expect(spread <= CHAIN_BALANCE, f"chain lengths {lengths} differ by {spread:.1%}, over {CHAIN_BALANCE:.0%}")


def check_layers(design_name, design, settings, check):
    top = TOP_LAYER[design_name]
    check.expect(settings["signal_layers"].split("-")[-1] == top,
                 f"signal layers {settings['signal_layers']} do not end at {top}")
    check.expect(settings["clock_layers"].split("-")[-1] == top,
                 f"clock layers {settings['clock_layers']} do not end at {top}")
    check.expect(settings["supply_pin_layer"] == SUPPLY_PIN_LAYER[design_name],
                 f"supply pins on {settings['supply_pin_layer']}, not {SUPPLY_PIN_LAYER[design_name]}")
    for name, pin in design["pins"].items():
        if pin["use"] in {"POWER", "GROUND"}:
            check.expect(pin.get("layer") in {None, settings["supply_pin_layer"]},
                         f"supply pin {name} on {pin.get('layer')}")
        else:
            check.expect(pin.get("layer") == settings["pin_layer"], f"pin {name} on {pin.get('layer')}, not {settings['pin_layer']}")


def check_macros_and_keepouts(design, sizes, keepout, check):
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in sizes and sizes[component["master"]][1] > 5}
    halos = []
    for name, macro in macros.items():
        check.expect(macro["status"] in {"FIXED", "FIRM", "COVER"}, f"macro {name} is not fixed")
        check.expect(macro["orient"] in ALLOWED_ORIENTATIONS, f"macro {name} is turned to {macro['orient']}")
        box = box_of(macro, sizes)
        halos.append((name, (box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout)))
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component.get("status") == "UNPLACED" or component["master"] not in sizes:
            continue
        box = box_of(component, sizes)
        for macro, halo in halos:
            if overlaps(box, halo) and not component["master"].startswith("TAPCELL"):
                intruders.append((name, macro))
    check.expect(not intruders, f"{len(intruders)} cells lie in macro keep-outs, such as {intruders[:3]}")
    return macros


def check_part(design, settings, sizes, check, report):
    left, bottom, right, top = design["die"]
    margin = float(settings["core_margin"])
    core = (left + margin, bottom + margin, right - margin, top - margin)
    slices = int(settings["slice_count"])
    slice_width = (core[2] - core[0]) / slices

    macros = check_macros_and_keepouts(design, sizes, float(settings["macro_keepout"]), check)
    delay_lines = {name: macro for name, macro in macros.items() if macro["master"] == settings["delay_line_master"]}
    check.expect(len(delay_lines) == 2 * slices, f"{len(delay_lines)} delay-line macros, not {2 * slices}")
    sides = settings["delay_line_sides"].split()
    for name, macro in delay_lines.items():
        slice_match = re.search(settings["delay_line_slice"], name)
        side = next((index for index, word in enumerate(sides) if word in name), None)
        if not slice_match or side is None:
            check.faults.append(f"no slice or side in the name {name}")
            continue
        slice_index = int(slice_match.group(1))
        expected = "FN" if side == 0 else "N"
        check.expect(macro["orient"] == expected, f"{name} is {macro['orient']}, not {expected}")
        box = box_of(macro, sizes)
        slice_left = core[0] + slice_index * slice_width
        check.expect(slice_left - 0.1 <= box[0] and box[2] <= slice_left + slice_width + 0.1,
                     f"{name} lies outside slice {slice_index}")
        check.expect(core[3] - box[3] < 1.0, f"{name} is not at the north edge")

    for name, pin in design["pins"].items():
        if pin["use"] in {"POWER", "GROUND"} or "y" not in pin:
            continue
        match = re.fullmatch(r"fe_data\[(\d+)\]", name)
        if match:
            element = int(match.group(1))
            slice_index = 2 * ((element // 8) // 4) + (element % 8) // 4
            slice_left = core[0] + slice_index * slice_width
            check.expect(abs(pin["y"] - top) < 1.0, f"{name} is not on the north edge")
            check.expect(slice_left <= pin["x"] <= slice_left + slice_width, f"{name} is not above slice {slice_index}")
        else:
            check.expect(abs(pin["y"] - bottom) < 1.0, f"{name} is not on the south edge")

    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
                    if c["master"] in sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / core_area
    report.append(f"utilization: {utilization:.3f}")
    low, high = (float(value) for value in settings["utilization_range"].split())
    check.expect(low <= utilization <= high, f"utilization {utilization:.3f} lies outside {low} to {high}")


def check_tile(design, settings, sizes, check, report):
    left, bottom, right, top = design["die"]
    macros = check_macros_and_keepouts(design, sizes, float(settings["macro_keepout"]), check)
    partitions = sorted((macro for macro in macros.values() if macro["master"] == settings["partition_master"]),
                        key=lambda macro: macro["x"])
    check.expect(len(partitions) == int(settings["partition_count"]), f"{len(partitions)} partitions placed")
    for macro in partitions:
        check.expect(macro["orient"] == "N", f"a partition is placed {macro['orient']}")
    channels = []
    for west, east in zip(partitions, partitions[1:]):
        west_box, east_box = box_of(west, sizes), box_of(east, sizes)
        channels.append((west_box[2], west_box[1], east_box[0], west_box[3]))
        check.expect(east_box[0] - west_box[2] <= 12.0, "a channel between partitions is wider than 12 um")
    crowded = [name for name, component in design["components"].items()
               if component["master"] in sizes and component.get("status") != "UNPLACED"
               and name not in macros and any(overlaps(box_of(component, sizes), channel) for channel in channels)]
    check.expect(not crowded, f"{len(crowded)} cells stand in the channels, such as {crowded[:3]}")
    centre = (left + right) / 2
    span = float(settings["link_pin_span"])
    for name, pin in design["pins"].items():
        if pin["use"] in {"POWER", "GROUND"} or "y" not in pin:
            continue
        chain = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
        if name.startswith("fe_"):
            check.expect(abs(pin["y"] - top) < 1.0, f"{name} is not on the north edge")
        elif chain and int(chain.group(2)) < 4 * len(partitions):
            box = box_of(partitions[int(chain.group(2)) // 4], sizes)
            check.expect(abs(pin["y"] - bottom) < 1.0 and box[0] <= pin["x"] <= box[2],
                         f"{name} is not on the south edge under its partition")
        else:
            check.expect(abs(pin["y"] - bottom) < 1.0 and abs(pin["x"] - centre) <= span / 2,
                         f"{name} is not at the centre of the south edge")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.design, arguments.settings)
    lefs = glob.glob(os.path.join(settings["lef_dir"], "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += settings["macro_lefs"].split() + settings["block_lefs"].split()
    sizes = read_lef_sizes([path for path in lefs if os.path.exists(path)])
    design = read_def(arguments.def_file)

    check = Check()
    report = []
    check_layers(arguments.design, design, settings, check)
    if arguments.design == "mbf_part":
        check_part(design, settings, sizes, check, report)
    else:
        check_tile(design, settings, sizes, check, report)
    check_chains(design, settings, check, report)

    for line in report:
        print(line)
    for fault in check.faults:
        print(f"FAULT: {fault}")
    print(f"{len(check.faults)} fault(s) in {arguments.def_file}")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
