#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

from prefetch_mutants import CLOCK_GATE, MUTANTS, PREFETCH, ROOT, SOURCES

HARNESS = ROOT / "checks/prefetch_induction.sv"
CHECK = ROOT / "checks/prefetch_check.sv"
TOP = "prefetch_induction"


# exit 1 is kept for a counterexample
def stop(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(3)


# The mutant gets its own module name, so that it sits beside the design.
def mutant_sources(name, folder):
    folder.mkdir(parents=True, exist_ok=True)
    line, expected, replacement = MUTANTS[name]
    lines = PREFETCH.read_text().split("\n")
    if lines[line - 1] != expected:
        stop(f"{PREFETCH}:{line} no longer reads '{expected.strip()}'")
    lines[line - 1] = replacement
    text = "\n".join(lines)
    if text.count("module mbf_prefetch #(") != 1:
        stop(f"{PREFETCH}: module header not found")
    (folder / "mbf_prefetch_mutant.sv").write_text(text.replace("module mbf_prefetch #(",
                                                                "module mbf_prefetch_mutant #("))

    (folder / "clock_gate_cell.v").write_text(f"module {CLOCK_GATE} (input CLK, input ENA, input SE, output GCLK);\n"
                                              "endmodule\n")
    files = [ROOT / source for source in SOURCES] + [PREFETCH, CHECK]
    files += [folder / "mbf_prefetch_mutant.sv", HARNESS, folder / "clock_gate_cell.v"]
    return files


def run(command, log, cwd, timeout=None):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            handle.write("\ntimed out\n")
            return None
    return result.returncode


# A memory port behind a clock gate takes the free-running clock, with the
# gate's enable ANDed into its own.
def gate_memory_ports(module, cell_name, cell, gates, next_bit):
    pins = cell["connections"]
    width = int(cell["parameters"]["WIDTH"], 2)
    ports = (("WR", int(cell["parameters"]["WR_PORTS"], 2), width), ("RD", int(cell["parameters"]["RD_PORTS"], 2), 1))
    for side, count, enable_width in ports:
        for port in range(count):
            clock_bit = pins[f"{side}_CLK"][port]
            if clock_bit not in gates:
                continue
            if side == "RD" and int(cell["parameters"]["RD_CLK_ENABLE"], 2) >> port & 1 == 0:
                stop(f"{cell_name}: asynchronous read port {port} on a gated clock")
            clock, enable = gates[clock_bit]
            old = pins[f"{side}_EN"][port * enable_width:(port + 1) * enable_width]
            new = list(range(next_bit, next_bit + enable_width))
            next_bit += enable_width
            module["cells"][f"{cell_name}$gate_{side.lower()}{port}"] = {
                "hide_name": 1, "type": "$and",
                "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": enable_width, "B_WIDTH": enable_width,
                               "Y_WIDTH": enable_width},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": old, "B": [enable] * enable_width, "Y": new}}
            module["netnames"][f"{cell_name}$gate_{side.lower()}{port}_en"] = {"hide_name": 1, "bits": new,
                                                                              "attributes": {}}
            pins[f"{side}_EN"][port * enable_width:(port + 1) * enable_width] = new
            pins[f"{side}_CLK"][port] = clock
    return next_bit


# Registers behind a clock gate cell become registers with an enable on the
# free-running clock, which is exact with scan_en held low.
def gates_to_enables(source, target):
    design = json.loads(source.read_text())
    module = design["modules"][TOP]
    gates = {}
    for cell_name, cell in list(module["cells"].items()):
        if cell["type"] == CLOCK_GATE:
            pins = cell["connections"]
            if pins["SE"] != ["0"]:
                stop(f"{cell_name}: scan enable is not held low")
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0])
            del module["cells"][cell_name]
    if not gates:
        stop(f"{source}: no clock gate cells found")
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    for cell_name, cell in list(module["cells"].items()):
        pins = cell["connections"]
        clocks = [bit for pin, bits in pins.items() if "CLK" in pin for bit in bits]
        if not any(bit in gates for bit in clocks):
            continue
        if cell["type"] == "$mem_v2":
            next_bit = gate_memory_ports(module, cell_name, cell, gates, next_bit)
            continue
        if cell["type"] != "$dff":
            stop(f"{cell_name}: {cell['type']} behind a clock gate")
        clock, enable = gates[pins["CLK"][0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        pins["CLK"] = [clock]
        pins["EN"] = [enable]
    design["modules"] = {TOP: module}
    target.write_text(json.dumps(design))


# The delay-line macro model stays one memory, which the solver keeps as an
# array.
def build_model(args, files, folder, east):
    model = folder / "model.json"
    elaborated = folder / "elaborated.json"
    script = f"read_slang --top {TOP} -G EAST={east} --empty-blackboxes " \
        + " ".join(str(path) for path in files) \
        + f"; hierarchy -top {TOP}; proc; flatten; opt_clean; memory -nomap; opt_clean; write_json {elaborated}"
    if run([args.yosys, "-q", "-p", script], folder / "model.log", folder) != 0:
        stop(f"model failed, see {folder}/model.log")
    gates_to_enables(elaborated, model)
    return model


def solve(args, folder, task, model, mode, depth):
    # the accumulators and the other logic outside the cone of the checks are removed
    text = f"[options]\nmode {mode}\ndepth {depth}\ntimeout {args.timeout}\n\n[engines]\nsmtbmc yices\n\n" \
           f"[script]\nread_json {model.name}\nprep -top {TOP}\nselect -set checks t:$check %ci*\n" \
           f"delete t:* @checks %d\nopt_clean\n\n[files]\n{model}\n"
    (folder / f"{task}.sby").write_text(text)
    start = time.time()
    run([args.sby, "-f", "-d", task, f"{task}.sby"], folder / f"{task}.log", folder, timeout=args.timeout + 600)
    seconds = time.time() - start
    log = (folder / f"{task}.log").read_text()
    done = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    status = done[-1] if done else "ERROR"
    return status, log, seconds


def failed_checks(log, engine):
    labels = re.findall(rf"{engine}: .*Assert failed in {TOP}: (\S+)", log)
    return ", ".join(sorted(set(labels))) or "see log"


def failed_step(log):
    steps = re.findall(r"basecase: .*Checking assertions in step (\d+)", log)
    return int(steps[-1]) if steps else None


# cycles from power-up to the first rotation and to the first read that only
# the mutant makes
def first_reads(args, folder, model):
    status, log, seconds = solve(args, folder, "reads", model, "cover", args.cover_depth)
    steps = dict(re.findall(r"reached cover statement \S+\.(\w+) at \S+ step (\d+)", log))
    if "first_rotation" not in steps:
        stop(f"no running line within {args.cover_depth} cycles, see {folder}/reads.log")
    extra = steps.get("extra_read")
    return int(steps["first_rotation"]), int(extra) if extra else None, seconds


# The west and east delay lines take the even and the odd groups of a burst,
# so their loads and refills are one cycle apart.
def check(args, name, side, out):
    folder = out / name / side
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    files = mutant_sources(name, folder / "sources")
    model = build_model(args, files, folder, int(side == "east"))
    name = f"{name} {side}"

    # the base case reaches at least the first read that only the mutant makes
    rotation, extra, seconds = first_reads(args, folder, model)
    reads = f"first extra read in cycle {extra}" if extra is not None else "no extra read"
    print(f"{name}: first rotation in cycle {rotation}, {reads} ({seconds:.0f} s)", flush=True)
    depth = max(args.depth, rotation + 1, extra + 1 if extra is not None else 0)

    status, log, seconds = solve(args, folder, "induction", model, "prove", depth)
    if status == "PASS":
        tried = re.findall(r"induction: .*Trying induction in step (\d+)", log)
        closed = f", induction closed over the last {depth - int(tried[-1])} cycles" if tried else ""
        print(f"{name}: base case and induction step hold at depth {depth}{closed} ({seconds:.0f} s)", flush=True)
        return "PROVED", time.time() - start
    if "basecase: failed assertion" in log or "returned FAIL for basecase" in log:
        print(f"{name}: base case fails in cycle {failed_step(log)}: {failed_checks(log, 'basecase')}, "
              f"trace {folder}/induction/engine_0/trace.vcd "
              f"({seconds:.0f} s)", flush=True)
        return "FAILED", time.time() - start
    if "induction: failed assertion" in log or "returned FAIL for induction" in log:
        print(f"{name}: counterexample to induction at depth {depth}: {failed_checks(log, 'induction')}, "
              f"trace {folder}/induction/engine_0/trace_induct.vcd ({seconds:.0f} s)", flush=True)
    else:
        print(f"{name}: k-induction at depth {depth} ended {status} ({seconds:.0f} s)", flush=True)
    return "UNDECIDED", time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/mutant_induction")
    parser.add_argument("--mutant", action="append", choices=sorted(MUTANTS))
    parser.add_argument("--side", action="append", choices=["west", "east"])
    parser.add_argument("--depth", type=int, default=0)
    parser.add_argument("--cover-depth", type=int, default=40)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--sby", default="sby")
    args = parser.parse_args()

    out = ROOT / args.out
    outcomes = []
    for name in args.mutant or ["line76", "line78"]:
        for side in args.side or ["west", "east"]:
            outcome, seconds = check(args, name, side, out)
            print(f"{name} {side}: {outcome} ({seconds:.0f} s)", flush=True)
            outcomes.append(outcome)

    # exit 1 for a counterexample, 2 for a check without an answer
    if "UNDECIDED" in outcomes:
        return 2
    return 1 if "FAILED" in outcomes else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        status = 3
    sys.exit(status)
