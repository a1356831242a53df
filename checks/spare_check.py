#!/usr/bin/env python3
"""Checks the spare cell groups and the output port buffers of one level's
layout against the level's settings."""

import argparse
import bisect
import fnmatch
import math
import os
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK_PORT = "clk"

SETTINGS = """
source flow/settings/common.tcl
source flow/settings/{level}.tcl
foreach name {{spare_reach spare_raster spare_bank_inset spare_share spare_planned_instances macro_keepout}} {{
    puts "value $name [set $name]"
}}
foreach {{cell master}} $spare_group {{
    puts "cell $cell $master"
}}
foreach {{bank patterns count}} $spare_banks {{
    puts "bank $bank $count [join $patterns]"
}}
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {{
    puts "lef $lef"
}}
"""

DEF_SKIPPED = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
    "PINPROPERTIES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS",
}
DEF_SECTIONS = DEF_SKIPPED | {"COMPONENTS", "PINS", "BLOCKAGES", "NETS"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                  "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def read_settings(level):
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh"], input=SETTINGS.format(level=level), cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"settings of {level} do not load: {result.stderr.strip()}")
    settings = {"cells": {}, "banks": [], "lefs": []}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "value":
            settings[words[1]] = float(words[2])
        elif words[0] == "cell":
            settings["cells"][words[1]] = words[2]
        elif words[0] == "bank":
            settings["banks"].append((words[1], int(words[2]), words[3:]))
        elif words[0] == "lef":
            settings["lefs"].append(ROOT / words[1])
        else:
            raise CheckError(f"settings of {level}: unexpected line '{line}'")
    if not settings["cells"] or not settings["banks"]:
        raise CheckError(f"settings of {level} have no spare_group or no spare_banks")
    return settings


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        macro = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": None, "pins": {}, "class": None}
                elif key == "CLASS" and macro is not None and pin is None:
                    masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SITE" and macro is None:
                    site = words[1]
                elif key == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None and pin is None:
                        masters[macro]["size"] = size
                    elif site is not None:
                        sites[site] = size
                elif key == "PIN" and macro is not None:
                    pin = words[1]
                    masters[macro]["pins"][pin] = None
                elif key == "DIRECTION" and pin is not None:
                    masters[macro]["pins"][pin] = words[1]
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    return masters, sites


def numbers(words, start, count):
    try:
        return [int(float(word)) for word in words[start:start + count]]
    except ValueError:
        raise CheckError(f"expected {count} numbers in '{' '.join(words)}'")


def point_after(words, index):
    if words[index] != "(":
        raise CheckError(f"expected a point in '{' '.join(words)}'")
    return numbers(words, index + 1, 2)


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.pin_nets = {}
        self.read()

    def read(self):
        if not self.path.is_file():
            raise CheckError(f"{self.path} is missing")
        section = None
        statement = []
        skipping = False
        ended = False
        counts = {}
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                if skipping:
                    if ";" not in line:
                        continue
                    words = line.split()
                    if ";" not in words:
                        continue
                    skipping = False
                    self.statement(section, statement, number)
                    statement = []
                    words = words[words.index(";") + 1:]
                else:
                    words = line.split()
                if not words:
                    continue
                if section is None and not statement:
                    if words[0] in DEF_SECTIONS:
                        section = words[0]
                        if len(words) > 1 and words[1].isdigit():
                            counts[section] = int(words[1])
                        continue
                    if words[:2] == ["END", "DESIGN"]:
                        ended = True
                        break
                if section is not None and not statement and words[0] == "END":
                    if words[1:2] != [section]:
                        raise CheckError(f"{self.path}:{number}: '{line.strip()}' inside {section}")
                    section = None
                    continue
                if section in DEF_SKIPPED:
                    continue
                for word in words:
                    if skipping:
                        if word == ";":
                            skipping = False
                            self.statement(section, statement, number)
                            statement = []
                        continue
                    if word == ";":
                        self.statement(section, statement, number)
                        statement = []
                    elif word == "+" and section == "NETS":
                        # only the connections before the routing are kept
                        skipping = True
                    else:
                        statement.append(word)
        if not ended or section is not None or statement:
            raise CheckError(f"{self.path} ends early")
        for name in ("design", "units"):
            if getattr(self, name) is None:
                raise CheckError(f"{self.path} has no {name.upper()}")
        if not self.rows or not self.components or not self.nets:
            raise CheckError(f"{self.path} lacks rows, components or nets")
        for section, found in (("COMPONENTS", self.components), ("PINS", self.pins), ("NETS", self.nets)):
            if counts.get(section) != len(found):
                raise CheckError(f"{self.path}: {section} announces {counts.get(section)} and holds {len(found)}")
        for net, members in self.nets.items():
            for instance, pin in members:
                if instance != "PIN" and instance not in self.components:
                    raise CheckError(f"{self.path}: net {net} names an unknown component {instance}")
                self.pin_nets[(instance, pin)] = net

    def statement(self, section, words, number):
        try:
            if section is None:
                self.header(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "BLOCKAGES":
                self.blockage(words)
            elif section == "NETS":
                self.net(words)
        except (CheckError, IndexError, ValueError) as error:
            raise CheckError(f"{self.path}:{number}: cannot read '{' '.join(words)[:120]}' ({error})")

    def header(self, words):
        key = words[0]
        if key not in DEF_STATEMENTS:
            raise CheckError(f"unknown statement {key}")
        if key == "DESIGN":
            self.design = words[1]
        elif key == "UNITS":
            self.units = int(words[3])
        elif key == "ROW":
            x, y = numbers(words, 3, 2)
            columns, rows = int(words[7]), int(words[9])
            step_x, step_y = (numbers(words, 11, 2) if len(words) > 11 else (0, 0))
            self.rows.append({"site": words[2], "x": x, "y": y, "columns": columns, "rows": rows,
                              "step_x": step_x, "step_y": step_y})

    def component(self, words):
        if words[0] != "-":
            raise CheckError("expected '-'")
        component = {"master": words[2], "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                component["status"] = word
                component["x"], component["y"] = point_after(words, index + 1)
                component["orient"] = words[index + 5]
        self.components[words[1]] = component

    def pin(self, words):
        if words[0] != "-":
            raise CheckError("expected '-'")
        pin = {"net": None, "direction": None, "use": "SIGNAL", "special": False, "box": None, "place": None}
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key == "NET":
                pin["net"] = words[index + 2]
            elif key == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif key == "USE":
                pin["use"] = words[index + 2]
            elif key == "SPECIAL":
                pin["special"] = True
            elif key == "LAYER" and pin["box"] is None:
                start = words.index("(", index)
                pin["box"] = point_after(words, start) + point_after(words, start + 4)
            elif key in ("PLACED", "FIXED", "COVER") and pin["place"] is None:
                pin["place"] = point_after(words, index + 2) + [words[index + 6]]
            index += 2
        self.pins[words[1]] = pin

    def blockage(self, words):
        if words[:2] != ["-", "PLACEMENT"] or "SOFT" in words or "PARTIAL" in words:
            return
        for index, word in enumerate(words):
            if word == "RECT":
                self.blockages.append(tuple(point_after(words, index + 1) + point_after(words, index + 5)))

    def net(self, words):
        if words[0] != "-":
            raise CheckError("expected '-'")
        members = []
        index = 2
        while index < len(words):
            if words[index] == "(":
                if words[index + 3] != ")":
                    raise CheckError("expected a connection")
                if words[index + 1] != "*":
                    members.append((words[index + 1], words[index + 2]))
                index += 4
            elif words[index] == "MUSTJOIN":
                index += 1
            else:
                raise CheckError(f"unexpected '{words[index]}'")
        self.nets[words[1]] = members

    def um(self, value):
        return value / self.units


class Check:
    def __init__(self, layout, settings, masters, sites):
        self.layout = layout
        self.settings = settings
        self.masters = masters
        self.sites = sites
        self.failures = []

    def fail(self, item, message):
        self.failures.append((item, message))
        print(f"FAIL {item}: {message}")

    def master(self, name):
        master = self.masters.get(name)
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF macro {name}")
        return master

    def box(self, component):
        width, height = self.master(component["master"])["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = self.layout.um(component["x"])
        y = self.layout.um(component["y"])
        return x, y, x + width, y + height

    def row_boxes(self):
        boxes = []
        for row in self.layout.rows:
            if row["site"] not in self.sites:
                raise CheckError(f"no LEF site {row['site']}")
            width, height = self.sites[row["site"]]
            x = self.layout.um(row["x"])
            y = self.layout.um(row["y"])
            step_x = self.layout.um(row["step_x"]) or width
            step_y = self.layout.um(row["step_y"]) or height
            boxes.append((x, y, x + step_x * (row["columns"] - 1) + width, y + step_y * (row["rows"] - 1) + height))
        return boxes

    # groups
    def groups(self):
        cells = self.settings["cells"]
        groups = defaultdict(dict)
        strays = []
        for name, component in self.layout.components.items():
            if not name.startswith("spare_"):
                continue
            for cell in cells:
                if name.endswith("_" + cell) and len(name) > len("spare__" + cell):
                    groups[name[len("spare_"):-len(cell) - 1]][cell] = component
                    break
            else:
                strays.append(name)

        print(f"each group holds {len(cells)} cells: " + ", ".join(
            f"{master} {count}" for master, count in Counter(cells.values()).items()))
        share = math.ceil(self.settings["spare_share"] * self.settings["spare_planned_instances"] / len(cells))
        runs = sum(count for _, count, _ in self.settings["banks"])
        print(f"groups: {len(groups)}, at least {share + runs} ({share} by the share of "
              f"{self.settings['spare_planned_instances']:.0f} instances, {runs} beside port banks)")
        print(f"{'group':8} {'x um':>8} {'y um':>8} {'cells':>5} {'spread um':>9}  masters")
        centres = {}
        for group in sorted(groups):
            members = groups[group]
            boxes = [self.box(component) for component in members.values()]
            x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
            y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
            spread = max(math.hypot((box[0] + box[2]) / 2 - x, (box[1] + box[3]) / 2 - y) for box in boxes)
            centres[group] = (x, y)
            missing = [cell for cell in cells if cell not in members]
            wrong = [cell for cell, component in members.items() if component["master"] != cells[cell]]
            loose = [cell for cell, component in members.items() if component["status"] != "FIXED"]
            faults = ([f"missing {' '.join(missing)}"] if missing else []) + [
                f"{cell} is {members[cell]['master']}" for cell in wrong]
            masters = ", ".join(faults) or "as the group"
            print(f"{group:8} {x:8.2f} {y:8.2f} {len(members):5} {spread:9.2f}  {masters}")
            if missing or wrong:
                self.fail("groups", f"group {group} is not a full spare group ({masters})")
            if loose:
                self.fail("groups", f"group {group}: {' '.join(loose)} not FIXED")
        if strays:
            self.fail("groups", f"{len(strays)} spare_ components outside every group, such as {strays[0]}")
        if len(groups) < share + runs:
            self.fail("groups", f"{len(groups)} groups, fewer than {share + runs}")

        spares = [component for members in groups.values() for component in members.values()]
        standard = [component for component in self.layout.components.values()
                    if self.master(component["master"])["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW")]
        area = sum(self.area(component) for component in spares)
        standard_area = sum(self.area(component) for component in standard)
        print(f"spares: {len(spares)} cells and {area:.2f} um2, {100 * len(spares) / len(standard):.2f}% of the "
              f"level's {len(standard)} standard cells (fill and taps aside) and "
              f"{100 * area / standard_area:.2f}% of their {standard_area:.0f} um2")
        return groups, centres

    def area(self, component):
        width, height = self.master(component["master"])["size"]
        return width * height

    def core(self):
        rows = self.row_boxes()
        return (min(box[0] for box in rows), min(box[1] for box in rows),
                max(box[2] for box in rows), max(box[3] for box in rows))

    # standard-cell area within reach
    def reach(self, centres):
        rows = self.row_boxes()
        levels = defaultdict(list)
        for box in rows:
            levels[box[1]].append(box)
        starts = sorted(levels)
        keepout = self.settings["macro_keepout"]
        blocked = []
        for component in self.layout.components.values():
            if self.master(component["master"])["class"] == "BLOCK":
                x0, y0, x1, y1 = self.box(component)
                blocked.append((x0 - keepout, y0 - keepout, x1 + keepout, y1 + keepout))
        # hard placement blockages hold no cells either
        blocked += [tuple(self.layout.um(value) for value in box) for box in self.layout.blockages]

        def usable(x, y):
            index = bisect.bisect_right(starts, y) - 1
            inside = index >= 0 and any(box[0] <= x < box[2] and y < box[3] for box in levels[starts[index]])
            return inside and not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in blocked)

        step = self.settings["spare_raster"]
        x0, y0, x1, y1 = self.core()
        farthest = (-1.0, None, None)
        points = 0
        y = y0 + step / 2
        while y < y1:
            x = x0 + step / 2
            while x < x1:
                if usable(x, y):
                    points += 1
                    distance, group = min((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items())
                    farthest = max(farthest, (distance, group, (x, y)))
                x += step
            y += step
        if not points:
            raise CheckError("no standard-cell area found")
        limit = self.settings["spare_reach"]
        distance, group, (x, y) = farthest
        print(f"farthest point of the standard-cell area ({points} points on a {step:g} um raster): "
              f"({x:.1f}, {y:.1f}) um, {distance:.1f} um from group {group}, limit {limit:g} um")
        if distance > limit:
            self.fail("reach", f"({x:.1f}, {y:.1f}) um is {distance:.1f} um from the nearest group")

    # a group beside each port bank run
    def banks(self, centres):
        core = self.core()
        inset = self.settings["spare_bank_inset"]
        step = self.settings["spare_raster"]
        logic_width = sum(self.master(master)["size"][0] for master in self.settings["cells"].values()
                          if not master.startswith(("SDF", "TIE")))
        # The bound follows how a group is built. Its target lies up to the
        # inset on each axis and half a raster diagonal from the clamped
        # centroid, its centre half a logic row east of the target, and the
        # legalizer may move it by about a raster step.
        bound = inset * math.sqrt(2) + step * math.sqrt(2) / 2 + logic_width / 2 + step
        print(f"port bank runs, a group centre within {bound:.1f} um of each run's centroid clamped into the core")
        print(f"{'run':8} {'pins':>5} {'x um':>8} {'y um':>8} {'group':>8} {'distance':>8}")
        for bank, count, patterns in self.settings["banks"]:
            pins = []
            for name, pin in self.layout.pins.items():
                if pin["special"] or pin["use"] in ("POWER", "GROUND") or not in_bank(name.replace("\\", ""), patterns):
                    continue
                if pin["place"] is None or pin["box"] is None:
                    raise CheckError(f"port {name} is not placed")
                x, y, orient = pin["place"]
                dx, dy = ORIENTATIONS[orient]((pin["box"][0] + pin["box"][2]) / 2, (pin["box"][1] + pin["box"][3]) / 2)
                pins.append((self.layout.um(x + dx), self.layout.um(y + dy)))
            if len(pins) < count:
                self.fail("banks", f"bank {bank} has {len(pins)} ports for {count} runs")
                continue
            pins.sort(key=lambda pin: pin[0])
            for run in range(count):
                members = pins[run * len(pins) // count:(run + 1) * len(pins) // count]
                x = min(max(sum(pin[0] for pin in members) / len(members), core[0]), core[2])
                y = min(max(sum(pin[1] for pin in members) / len(members), core[1]), core[3])
                distance, group = min((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items())
                name = f"{bank}{run}" if count > 1 else bank
                print(f"{name:8} {len(members):5} {x:8.2f} {y:8.2f} {group:>8} {distance:8.2f}")
                if distance > bound:
                    self.fail("banks", f"run {name}: nearest group {group} is {distance:.1f} um away")

    def drivers(self, net):
        found = []
        for instance, pin in self.layout.nets[net]:
            if instance == "PIN":
                if self.layout.pins.get(pin, {}).get("direction") == "INPUT":
                    found.append(("PIN", pin))
                continue
            master = self.master(self.layout.components[instance]["master"])
            if pin not in master["pins"]:
                raise CheckError(f"net {net}: {instance} has no pin {pin}")
            if master["pins"][pin] in ("OUTPUT", "INOUT"):
                found.append((instance, pin))
        return found

    def trace_clock(self, instance, pin):
        path = []
        net = self.layout.pin_nets.get((instance, pin))
        seen = set()
        while True:
            if net is None:
                return path, "open clock pin"
            if net in seen:
                return path, f"a loop through net {net}"
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return path, f"net {net} has {len(drivers)} drivers"
            driver, _ = drivers[0]
            if driver == "PIN":
                port = drivers[0][1]
                return path, None if port == CLOCK_PORT else f"reaches port {port}, not {CLOCK_PORT}"
            master = self.layout.components[driver]["master"]
            path.append((driver, master))
            if master.startswith("ICG"):
                return path, f"gated by {driver} ({master})"
            if not master.startswith(("BUF", "INV")):
                return path, f"{driver} ({master}) is neither a buffer nor an inverter"
            inputs = [name for name, direction in self.master(master)["pins"].items() if direction == "INPUT"]
            if len(inputs) != 1:
                return path, f"{master} has {len(inputs)} inputs"
            net = self.layout.pin_nets.get((driver, inputs[0]))

    # clocks of the spare flops
    def clocks(self, groups):
        print(f"spare flop clocks, traced to port {CLOCK_PORT}")
        flops = 0
        for group in sorted(groups):
            entries = []
            for cell, component in sorted(groups[group].items()):
                pins = self.master(component["master"])["pins"]
                if "CLK" not in pins:
                    continue
                flops += 1
                instance = f"spare_{group}_{cell}"
                path, problem = self.trace_clock(instance, "CLK")
                driver = f"{path[0][0]} ({path[0][1]})" if path else f"port {CLOCK_PORT}"
                entries.append(f"{cell} from {driver}, depth {len(path)}")
                if problem:
                    self.fail("clock", f"{instance}: {problem}")
            if entries:
                print(f"  {group:8} " + "; ".join(entries))
        if not flops:
            self.fail("clock", "no spare flop found")

    # output port drivers
    def outputs(self):
        constants = []
        buffers = Counter()
        outputs = 0
        for port, pin in sorted(self.layout.pins.items()):
            if pin["special"] or pin["direction"] != "OUTPUT":
                continue
            outputs += 1
            net = pin["net"]
            if net not in self.layout.nets:
                self.fail("outputs", f"{port} has no net")
                continue
            drivers = self.drivers(net)
            if len(drivers) != 1 or drivers[0][0] == "PIN":
                self.fail("outputs", f"{port} has drivers {drivers}, not one buffer")
                continue
            driver = drivers[0][0]
            master = self.layout.components[driver]["master"]
            if not master.startswith("BUF"):
                self.fail("outputs", f"{port} is driven by {driver} ({master}), not a buffer")
                continue
            if len(self.layout.nets[net]) != 2:
                self.fail("outputs", f"{port}: the net of buffer {driver} has other loads")
            buffers[master] += 1
            inputs = [name for name, direction in self.master(master)["pins"].items() if direction == "INPUT"]
            source = self.layout.pin_nets.get((driver, inputs[0]))
            feeds = self.drivers(source) if source else []
            if not feeds:
                self.fail("outputs", f"{port}: buffer {driver} has an undriven input")
            elif feeds[0][0] != "PIN" and self.layout.components[feeds[0][0]]["master"].startswith("TIE"):
                constants.append(f"{port} from {driver}, fed by {feeds[0][0]} "
                                 f"({self.layout.components[feeds[0][0]]['master']})")
        print(f"output ports: {outputs}, driven by buffers: " + ", ".join(
            f"{master} {count}" for master, count in sorted(buffers.items())))
        print(f"constant outputs: {len(constants)}")
        for line in constants:
            print(f"  {line}")
        if not outputs:
            self.fail("outputs", "no output port")


def in_bank(name, patterns):
    taken = False
    for pattern in patterns:
        if pattern.startswith("!"):
            if fnmatch.fnmatchcase(name, pattern[1:]):
                return False
        elif fnmatch.fnmatchcase(name, pattern):
            taken = True
    return taken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("mbf_part", "mbf_tile"))
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--placed", action="store_true",
                        help="the layout is from global placement, before the port buffers")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.level)
        masters, sites = read_lefs(settings["lefs"])
        layout = Layout(arguments.layout)
        if layout.design != arguments.level:
            raise CheckError(f"{arguments.layout} holds {layout.design}, not {arguments.level}")
        print(f"spare check of {layout.design}, {arguments.layout}")
        check = Check(layout, settings, masters, sites)
        groups, centres = check.groups()
        if not centres:
            raise CheckError("no spare group found")
        check.reach(centres)
        check.banks(centres)
        check.clocks(groups)
        if arguments.placed:
            print("output ports: not checked, since the port buffers come with placement repair")
        else:
            check.outputs()
    except CheckError as error:
        print(f"FAIL run: {error}")
        print(f"spare check of {arguments.level}: FAIL, the check could not run")
        return 1

    if check.failures:
        print(f"spare check of {layout.design}: FAIL, {len(check.failures)} failures")
        return 1
    print(f"spare check of {layout.design}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
