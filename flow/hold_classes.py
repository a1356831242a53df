#!/usr/bin/env python3
"""Counts the hold buffers of a routed netlist by the class of pin they feed,
through any buffers and inverters behind them."""
import argparse
import os
import re
import sys

CLASSES = [
    ("scan_input", "scan input"),
    ("focus_macro_input", "focus-macro input"),
    ("delay_line_macro_input", "delay-line macro input"),
    ("other", "other register and port pins"),
]
FOCUS_MASTER = "fakeram_256x128"
DELAY_LINE_MASTER = "fakeregfile_64x64"
FOCUS_GROUPS = ["addr", "ce", "we", "wd"]
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
HOLD_NAME = "hold"

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f\v]+)
  | (?P<newline>\n)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=])
  | (?P<bad>.)
""", re.S | re.X)


class NetlistError(Exception):
    pass


def read_lef(path, masters):
    macro = pin = None
    properties = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and len(words) > 1 and macro is None:
                macro = words[1]
                masters[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) > 1 and pin is None:
                pin = words[1]
                masters[macro][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                masters[macro][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                masters[macro][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif pin is None and words[1] == macro:
                    for pin_name, pin_data in masters[macro].items():
                        if pin_data["direction"] is None:
                            raise NetlistError(f"{path}: pin {pin_name} of {macro} has no direction")
                    macro = None
    if macro is not None:
        raise NetlistError(f"{path}: MACRO {macro} has no END")


def tokenize(path):
    with open(path) as netlist:
        text = netlist.read()
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "newline":
            line += 1
        elif kind == "space":
            pass
        elif kind == "comment":
            line += value.count("\n")
        elif kind == "bad":
            raise NetlistError(f"{path}:{line}: cannot parse {value!r}")
        else:
            if kind == "escaped":
                value = value[1:]
            elif kind == "constant":
                value = re.sub(r"\s", "", value)
            tokens.append((kind, value, line))
    tokens.append(("end", "", line))
    return tokens


class Module:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def peek(self):
        return self.tokens[self.position]

    def fail(self, message, line=None):
        if line is None:
            line = self.peek()[2]
        raise NetlistError(f"{self.path}:{line}: {message}")

    def take(self, kind=None, value=None):
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            wanted = value if value is not None else kind
            found = token[1] if token[0] != "end" else "end of file"
            self.fail(f"cannot parse: expected {wanted}, found {found!r}")
        self.position += 1
        return token

    def accept(self, value):
        if self.peek()[0] == "punct" and self.peek()[1] == value:
            self.position += 1
            return True
        return False

    def identifier(self):
        token = self.peek()
        if token[0] not in ("name", "escaped"):
            self.take("name")
        self.position += 1
        return token[1]

    def integer(self):
        return int(self.take("number")[1])

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            token = self.take("name", "module")
            name = self.identifier()
            if name in modules:
                self.fail(f"module {name} defined twice", token[2])
            module = Module(name, token[2])
            if self.accept("("):
                if not self.accept(")"):
                    module.ports.append(self.identifier())
                    while self.accept(","):
                        module.ports.append(self.identifier())
                    self.take("punct", ")")
            self.take("punct", ";")
            self.module_items(module)
            modules[name] = module
        return modules

    def module_items(self, module):
        while True:
            kind, value, line = self.peek()
            if kind == "name" and value == "endmodule":
                self.position += 1
                return
            if kind == "name" and value in ("input", "output", "inout", "wire"):
                self.position += 1
                self.declaration(module, value, line)
            elif kind == "name" and value == "assign":
                self.position += 1
                left = self.expression()
                self.take("punct", "=")
                right = self.expression()
                self.take("punct", ";")
                module.assigns.append((left, right, line))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.take("name", "endmodule")

    def declaration(self, module, keyword, line):
        if keyword != "wire" and self.peek()[:2] == ("name", "wire"):
            self.position += 1
        width = None
        if self.accept("["):
            msb = self.integer()
            self.take("punct", ":")
            lsb = self.integer()
            self.take("punct", "]")
            width = (msb, lsb)
        while True:
            name = self.identifier()
            if name in module.ranges and module.ranges[name] != width:
                self.fail(f"{name} declared twice with different ranges", line)
            module.ranges[name] = width
            if keyword != "wire":
                if name not in module.ports:
                    self.fail(f"{keyword} {name} is not in the port list of {module.name}", line)
                module.directions[name] = keyword
            if not self.accept(","):
                break
        self.take("punct", ";")

    def instance(self, module):
        master, line = self.peek()[1], self.peek()[2]
        self.position += 1
        name = self.identifier()
        self.take("punct", "(")
        connections = []
        if not self.accept(")"):
            while True:
                if not self.accept("."):
                    self.fail(f"cannot parse connection of {name}: only named connections are read")
                pin = self.identifier()
                self.take("punct", "(")
                expression = None
                if not self.accept(")"):
                    expression = self.expression()
                    self.take("punct", ")")
                connections.append((pin, expression))
                if not self.accept(","):
                    break
            self.take("punct", ")")
        self.take("punct", ";")
        module.instances.append((master, name, connections, line))

    def expression(self):
        kind, value, line = self.peek()
        if kind == "punct" and value == "{":
            self.position += 1
            parts = [self.expression()]
            while self.accept(","):
                parts.append(self.expression())
            self.take("punct", "}")
            return ("concat", parts, line)
        if kind == "constant":
            self.position += 1
            return ("constant", int(value.split("'")[0]), line)
        if kind in ("name", "escaped"):
            self.position += 1
            if self.accept("["):
                first = self.integer()
                last = first
                if self.accept(":"):
                    last = self.integer()
                self.take("punct", "]")
                return ("select", (value, first, last), line)
            return ("net", value, line)
        self.fail(f"cannot parse expression at {value!r}")


class Design:
    def __init__(self, path, modules, masters, blocks):
        self.path = path
        self.modules = modules
        self.masters = masters
        self.blocks = blocks
        self.parent = {}
        self.instances = []
        self.pins = []
        self.output_ports = set()
        self.input_ports = set()

    def fail(self, message, line):
        raise NetlistError(f"{self.path}:{line}: {message}")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, module, expression, prefix, port_map):
        kind, value, line = expression
        if kind == "concat":
            result = []
            for part in value:
                result.extend(self.bits(module, part, prefix, port_map))
            return result
        if kind == "constant":
            return [None] * value
        if kind == "net":
            name = value
            span = module.ranges.get(name)
            if span is None:
                local = [name]
            else:
                step = -1 if span[0] >= span[1] else 1
                local = [f"{name}[{index}]" for index in range(span[0], span[1] + step, step)]
        else:
            name, first, last = value
            if name not in module.ranges:
                self.fail(f"bit select of undeclared net {name}", line)
            span = module.ranges[name]
            if span is None:
                self.fail(f"bit select of scalar net {name}", line)
            low, high = min(span), max(span)
            if not (low <= first <= high and low <= last <= high):
                self.fail(f"{name}[{first}:{last}] lies outside its range", line)
            step = -1 if first >= last else 1
            local = [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [port_map.get(bit, prefix + bit) for bit in local]

    def port_bits(self, module, port):
        span = module.ranges.get(port)
        if span is None:
            return [port]
        step = -1 if span[0] >= span[1] else 1
        return [f"{port}[{index}]" for index in range(span[0], span[1] + step, step)]

    def elaborate(self, top):
        module = self.modules[top]
        for port in module.ports:
            if port not in module.directions:
                self.fail(f"port {port} of {top} has no direction", module.line)
            for bit in self.port_bits(module, port):
                if module.directions[port] == "output":
                    self.output_ports.add(bit)
                elif module.directions[port] == "input":
                    self.input_ports.add(bit)
                else:
                    self.output_ports.add(bit)
                    self.input_ports.add(bit)
        self.expand(module, "", {}, [top])
        if not self.instances:
            raise NetlistError(f"{self.path}: module {top} contains no cells")

    def expand(self, module, prefix, port_map, stack):
        for left, right, line in module.assigns:
            left_bits = self.bits(module, left, prefix, port_map)
            right_bits = self.bits(module, right, prefix, port_map)
            if len(left_bits) != len(right_bits):
                self.fail(f"assign of {len(right_bits)} bits to {len(left_bits)}", line)
            for left_bit, right_bit in zip(left_bits, right_bits):
                if left_bit is not None and right_bit is not None:
                    self.union(left_bit, right_bit)
        names = set()
        for master, name, connections, line in module.instances:
            if name in names:
                self.fail(f"instance {name} defined twice", line)
            names.add(name)
            if master in self.modules:
                if master in stack:
                    self.fail(f"module {master} instantiates itself", line)
                child = self.modules[master]
                child_map = {}
                for pin, expression in connections:
                    if pin not in child.ports:
                        self.fail(f"{master} has no port {pin}", line)
                    if expression is None:
                        continue
                    outer = self.bits(module, expression, prefix, port_map)
                    inner = self.port_bits(child, pin)
                    if len(outer) != len(inner):
                        self.fail(f"{len(outer)} bits on port {pin} of {len(inner)}", line)
                    for inner_bit, outer_bit in zip(inner, outer):
                        if outer_bit is not None:
                            child_map[inner_bit] = outer_bit
                self.expand(child, f"{prefix}{name}/", child_map, stack + [master])
            elif master in self.masters:
                self.add_cell(module, master, name, connections, line, prefix, port_map)
            elif master in self.blocks:
                self.add_block(module, master, name, connections, line, prefix, port_map)
            else:
                self.fail(f"instance {name} has unknown master {master}", line)

    def add_cell(self, module, master, name, connections, line, prefix, port_map):
        pins = self.masters[master]
        index = len(self.instances)
        self.instances.append({"name": prefix + name, "leaf": name, "master": master, "line": line,
                               "block": False, "pins": {}})
        for pin, expression in connections:
            if expression is None:
                continue
            nets = self.bits(module, expression, prefix, port_map)
            if len(nets) == 1 and pin in pins:
                names = [pin]
            else:
                indices = []
                for lef_pin in pins:
                    match = re.fullmatch(re.escape(pin) + r"\[(\d+)\]", lef_pin)
                    if match:
                        indices.append(int(match.group(1)))
                if not indices:
                    self.fail(f"{master} has no pin {pin} of {len(nets)} bits", line)
                if len(indices) != len(nets):
                    self.fail(f"{len(nets)} bits on pin {pin} of {master}, which has {len(indices)}", line)
                names = [f"{pin}[{bit}]" for bit in sorted(indices, reverse=True)]
            for pin_name, net in zip(names, nets):
                if net is None:
                    continue
                pin_data = pins[pin_name]
                if pin_data["use"] in ("POWER", "GROUND"):
                    continue
                self.instances[index]["pins"][pin_name] = net
                self.pins.append((net, index, pin_name, pin_data["direction"]))

    # The directions of a block's pins are not read, so every pin counts as
    # a load. On a buffer's output net only its inputs can stand.
    def add_block(self, module, master, name, connections, line, prefix, port_map):
        index = len(self.instances)
        self.instances.append({"name": prefix + name, "leaf": name, "master": master, "line": line,
                               "block": True, "pins": {}})
        for pin, expression in connections:
            if expression is None:
                continue
            nets = self.bits(module, expression, prefix, port_map)
            for bit, net in enumerate(reversed(nets)):
                if net is None:
                    continue
                pin_name = pin if len(nets) == 1 else f"{pin}[{bit}]"
                self.instances[index]["pins"][pin_name] = net
                self.pins.append((net, index, pin_name, "BLOCK"))


def buffer_pins(design, instance):
    pins = design.masters[instance["master"]]
    inputs = [pin for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")
              and data["direction"] == "INPUT"]
    outputs = [pin for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")
               and data["direction"] == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        design.fail(f"{instance['name']} ({instance['master']}) has not one input and one output",
                    instance["line"])
    return inputs[0], outputs[0]


def classify(design):
    loads = {}
    for net, index, pin, direction in design.pins:
        loads.setdefault(design.find(net), []).append((index, pin, direction))
    output_ports = {design.find(port) for port in design.output_ports}
    input_ports = {design.find(port) for port in design.input_ports}

    buffers = {}
    for index, instance in enumerate(design.instances):
        if instance["block"]:
            continue
        if BUFFER.match(instance["master"]) or INVERTER.match(instance["master"]):
            buffers[index] = buffer_pins(design, instance)

    # each hold buffer through buffers to the pins it feeds
    results = []
    for index, instance in enumerate(design.instances):
        if not instance["leaf"].startswith(HOLD_NAME):
            continue
        if not BUFFER.match(instance["master"]):
            design.fail(f"hold instance {instance['name']} is not a buffer ({instance['master']})",
                        instance["line"])
        classes, macros, groups = set(), set(), set()
        pending = [(index, buffers[index][1])]
        seen = set()
        while pending:
            driver, output = pending.pop()
            if driver in seen:
                continue
            seen.add(driver)
            net = design.instances[driver]["pins"].get(output)
            if net is None:
                continue
            root = design.find(net)
            if root in input_ports:
                design.fail(f"net of {design.instances[driver]['name']} also carries an input port",
                            design.instances[driver]["line"])
            if root in output_ports:
                classes.add("other")
            for load, pin, direction in loads.get(root, []):
                if load == driver and pin == output:
                    continue
                cell = design.instances[load]
                if direction == "OUTPUT":
                    design.fail(f"{cell['name']}/{pin} drives the net of {design.instances[driver]['name']}",
                                cell["line"])
                if load in buffers and pin == buffers[load][0]:
                    pending.append((load, buffers[load][1]))
                elif SCAN_FLOP.match(cell["master"]) and pin == "SI":
                    classes.add("scan_input")
                elif cell["master"] == FOCUS_MASTER:
                    classes.add("focus_macro_input")
                    macros.add(cell["name"])
                    groups.add((cell["name"], re.sub(r"(_in)?(\[\d+\])?$", "", pin)))
                elif cell["master"] == DELAY_LINE_MASTER:
                    classes.add("delay_line_macro_input")
                else:
                    classes.add("other")
        results.append((instance["name"], classes, macros, groups))
    return results


def report(design, results):
    lines = []
    counts = {key: sum(1 for result in results if key in result[1]) for key, _ in CLASSES}
    unloaded = sum(1 for result in results if not result[1])
    lines.append(f"{'class':32s} {'buffers':>8s}")
    for key, label in CLASSES:
        lines.append(f"{label:32s} {counts[key]:8d}")
    if unloaded:
        lines.append(f"{'feeding no pin':32s} {unloaded:8d}")
    lines.append(f"{'total':32s} {len(results):8d}")
    lines.append("")

    focus = sorted(instance["name"] for instance in design.instances if instance["master"] == FOCUS_MASTER)
    group_names = FOCUS_GROUPS + sorted({group for result in results for _, group in result[3]} - set(FOCUS_GROUPS))
    lines.append(f"{'focus macro':32s} {'buffers':>8s}" + "".join(f" {group:>6s}" for group in group_names))
    for macro in focus + ["all"]:
        chosen = set(focus) if macro == "all" else {macro}
        total = sum(1 for result in results if result[2] & chosen)
        row = f"{macro:32s} {total:8d}"
        for group in group_names:
            count = sum(1 for result in results if any(m in chosen and g == group for m, g in result[3]))
            row += f" {count:6d}"
        lines.append(row)
    lines.append("")

    for key, _ in CLASSES:
        lines.append(f"FIGURE hold_buffers_{key} {counts[key]}")
    lines.append(f"FIGURE hold_buffers_total {len(results)}")
    for group in group_names:
        count = sum(1 for result in results if any(g == group for _, g in result[3]))
        lines.append(f"FIGURE hold_buffers_focus_macro_input_{group} {count}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--out", help="copy of the report")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, f"{master}.lef") for master in (FOCUS_MASTER, DELAY_LINE_MASTER)]
    try:
        masters = {}
        for lef in lefs:
            read_lef(lef, masters)
        modules = Parser(arguments.netlist).parse()
        if not modules:
            raise NetlistError(f"{arguments.netlist}: no module")
        used = {master for module in modules.values() for master, _, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{arguments.netlist}: {len(tops)} top modules ({' '.join(tops)})")
        design = Design(arguments.netlist, modules, masters, set(arguments.block))
        design.elaborate(tops[0])
        text = report(design, classify(design))
        if arguments.out:
            with open(arguments.out, "w") as out:
                out.write(text)
    except (NetlistError, OSError) as error:
        print(f"hold_classes: {error}", file=sys.stderr)
        sys.exit(1)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
