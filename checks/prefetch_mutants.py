#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PREFETCH = ROOT / "rtl/part/mbf_prefetch.sv"
HARNESS = ROOT / "checks/prefetch_check.sv"
TOP = "prefetch_check"
CLOCK_GATE = "ICGx1_ASAP7_75t_R"

SOURCES = [
    "rtl/common/mbf_clock_gate.sv",
    "rtl/common/mbf_rf64x64.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/part/mbf_accumulator.sv",
    "rtl/part/mbf_delay_engine.sv",
    "rtl/part/mbf_delay_line.sv",
    "rtl/part/mbf_line_control.sv",
    "rtl/part/mbf_param_rx.sv",
    "rtl/part/mbf_read_sched.sv",
    "rtl/part/mbf_write_buffer.sv",
    "rtl/part/mbf_write_pointer.sv",
]

# line, text expected there, replacement
MUTANTS = {
    "line76": (75, "        if (load) begin", "        if (!load) begin"),
    "line78": (78, "            next_valid <= 1'b1;", "            next_valid <= 1'b0;"),
    "line86": (91, "            sample_queue <= sample_queue >> 1;",
               "            sample_queue <= (sample_queue >> 1) ^ 1'b1;"),
}

MITER = """module prefetch_miter (
    input clk,
    input tile_rst_n,
    input line_start,
    input entry_send,
    input entry_forward,
    input [3:0] entry_address,
    input [95:0] entry_data,
    input [95:0] table_field,
    input [7:0] write_sample,
    input clear,
    input [3:0] leak,
    input [9:0] step,
    output fail
);
    reg started = 1'b0;
    wire reset_n = tile_rst_n && started;
    wire [111:0] values_original;
    wire [111:0] values_mutant;
    always @(posedge clk) started <= 1'b1;
    original u_original (.clk(clk), .tile_rst_n(reset_n), .line_start(line_start), .entry_send(entry_send),
        .entry_forward(entry_forward), .entry_address(entry_address), .entry_data(entry_data),
        .table_field(table_field), .write_sample(write_sample), .clear(clear), .leak(leak), .step(step),
        .values(values_original));
    mutant u_mutant (.clk(clk), .tile_rst_n(reset_n), .line_start(line_start), .entry_send(entry_send),
        .entry_forward(entry_forward), .entry_address(entry_address), .entry_data(entry_data),
        .table_field(table_field), .write_sample(write_sample), .clear(clear), .leak(leak), .step(step),
        .values(values_mutant));
    assign fail = values_original != values_mutant;
endmodule
"""


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        handle.write(command + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, shell=True, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            handle.write("\ntimed out\n")
            return None
    return result.returncode


def fill(template, **fields):
    for key, value in fields.items():
        template = template.replace("{" + key + "}", value)
    return template


def mutate(name, folder):
    line, expected, replacement = MUTANTS[name]
    lines = PREFETCH.read_text().split("\n")
    if lines[line - 1] != expected:
        sys.exit(f"{PREFETCH}:{line} no longer reads '{expected.strip()}'")
    lines[line - 1] = replacement
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "mbf_prefetch.sv"
    copy.write_text("\n".join(lines))
    return copy


def libraries():
    names = subprocess.run(["tclsh", "flow/print_libs.tcl", "SS"], cwd=ROOT, capture_output=True, text=True,
                           check=True).stdout.split()
    # The macro views would replace the register file model with a box, so
    # that its contents could not be compared.
    return [name for name in names if "fakeregfile" not in name and "fakeram" not in name]


def file_list(prefetch):
    return " ".join([str(ROOT / source) for source in SOURCES] + [str(prefetch), str(HARNESS)])


def reference(args, prefetch, output, log):
    command = fill(args.reference, top=TOP, output=str(output), files=file_list(prefetch),
                   libraries=" ".join(f"--lib {name}" for name in libraries()))
    if run(command, log) != 0:
        sys.exit(f"reference failed, see {log}")


# Equivalence checker, with the registers free and both designs from reset.
def equivalence(args, original, mutant, folder):
    work = (folder / "equiv").resolve()
    subprocess.run(["rm", "-rf", str(work)], check=True)
    (work / "ref").mkdir(parents=True)
    (work / "netlist").mkdir()
    reference(args, original, work / "ref/reference.v", folder / "equiv_reference.log")
    command = fill(args.synthesis, top=TOP, output=str(work / "netlist/netlist.v"), stages=str(work / "stages"),
                   files=file_list(mutant), libraries=" ".join(f"--lib {name}" for name in libraries()))
    if run(command, folder / "equiv_synthesis.log") != 0:
        return 3, "synthesis of the mutant failed"
    job = (ROOT / args.template).read_text()
    job = job.replace("@TOP@", TOP).replace("@RESET@", "tile_rst_n").replace("@BUDGET@", str(args.equiv_budget))
    job = job.replace("@LIBERTY@", ", ".join(f"'{name}'" for name in libraries()))
    (work / "job.yaml").write_text(job)
    status = run(fill(args.equiv, job="job.yaml"), work / "run.log", cwd=work, timeout=args.equiv_budget + 300)
    verdict = [line for line in (work / "run.log").read_text().splitlines() if "Verdict" in line]
    return status, verdict[-1].split("]")[-1].strip() if verdict else "no verdict"


# The reference clocks registers through clock gate cells. For the open
# tools these become enables on the free-running clock, which is exact with
# scan_en held low.
def gates_to_enables(source, target, name):
    design = json.loads(source.read_text())
    module = design["modules"][TOP]
    gates = {}
    for cell_name, cell in list(module["cells"].items()):
        if cell["type"] == CLOCK_GATE:
            pins = cell["connections"]
            if pins["SE"] != ["0"]:
                sys.exit(f"{cell_name}: scan enable is not held low")
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0])
            del module["cells"][cell_name]
    for cell_name, cell in module["cells"].items():
        pins = cell["connections"]
        if "CLK" not in pins or pins["CLK"][0] not in gates:
            if any(bit in gates for pin, bits in pins.items() if "CLK" in pin for bit in bits):
                sys.exit(f"{cell_name}: {cell['type']} with a gated clock that is not its CLK pin")
            continue
        if cell["type"] != "$dff":
            sys.exit(f"{cell_name}: {cell['type']} behind a clock gate")
        clock, enable = gates[pins["CLK"][0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        pins["CLK"] = [clock]
        pins["EN"] = [enable]
    design["modules"] = {name: module}
    target.write_text(json.dumps(design))


def open_proof(args, original, mutant, folder):
    work = folder / "miter"
    work.mkdir(parents=True, exist_ok=True)
    (work / "cell.v").write_text(f"(* blackbox *) module {CLOCK_GATE}(input CLK, ENA, SE, output GCLK); endmodule\n")
    (work / "miter.v").write_text(MITER)
    for name, prefetch in (("original", original), ("mutant", mutant)):
        reference(args, prefetch, work / f"{name}.v", work / f"{name}_reference.log")
        script = f"read_verilog cell.v; read_verilog -icells {name}.v; hierarchy -top {TOP}; flatten; " \
                 f"opt_clean; write_json {name}_flat.json"
        if run(f"{args.yosys} -q -p '{script}'", work / f"{name}_flat.log", cwd=work) != 0:
            sys.exit(f"flattening failed, see {work}/{name}_flat.log")
        gates_to_enables(work / f"{name}_flat.json", work / f"{name}.json", name)

    # un-reset registers and the macro contents start at zero in both copies
    script = "read_json original.json; read_json mutant.json; read_verilog miter.v; " \
             "hierarchy -top prefetch_miter; proc; flatten; opt_clean; setundef -undriven -zero; " \
             "setundef -init -zero; techmap; opt -fast; dffunmap; aigmap; opt_clean; write_aiger -zinit miter.aig"
    if run(f"{args.yosys} -q -p '{script}'", work / "miter.log", cwd=work) != 0:
        sys.exit(f"miter failed, see {work}/miter.log")

    # counterexample search first, then equivalences and the property
    commands = f"read_aiger miter.aig; strash; bmc3 -F {args.bmc_depth} -T {args.abc_time}; " \
               f"write_cex -n bmc_cex.txt; scorr; print_stats; pdr -T {args.abc_time}; write_cex -n pdr_cex.txt"
    status = run(f"{args.abc} -c '{commands}'", work / "abc.log", cwd=work, timeout=4 * args.abc_time + 600)
    log = (work / "abc.log").read_text()
    if status is None:
        return "undecided", "the prover was stopped at its time limit"
    failed = re.findall(r"Output \d+ of miter .* was asserted in frame (\d+)", log)
    if failed:
        return "different", f"the outputs differ in cycle {failed[0]} (bmc3)"
    if "Property proved" in log:
        return "proved", "pdr proved the outputs equal from reset"
    depth = re.findall(r"No output asserted in (\d+) frames", log)
    reached = f", bmc3 found no difference in {depth[-1]} cycles" if depth else ""
    return "undecided", f"pdr undecided{reached}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/mutant_proof")
    parser.add_argument("--mutant", action="append", choices=sorted(MUTANTS))
    parser.add_argument("--reference", required=True)
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--equiv", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--equiv-budget", type=int, default=900)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--abc-time", type=int, default=300)
    parser.add_argument("--bmc-depth", type=int, default=60)
    args = parser.parse_args()

    # abc hangs with a long TMPDIR
    os.environ["TMPDIR"] = "/tmp"
    out = (ROOT / args.out).resolve()
    mutants = args.mutant or ["line76", "line78"]
    proved = True
    for name in mutants:
        start = time.time()
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        original = folder / "original/mbf_prefetch.sv"
        original.parent.mkdir(exist_ok=True)
        original.write_text(PREFETCH.read_text())
        mutant = mutate(name, folder / "mutant")

        status, verdict = equivalence(args, original, mutant, folder)
        print(f"{name}: equivalence checker exit {status}: {verdict}", flush=True)
        if status == 0:
            outcome = "proved"
        elif status == 1:
            outcome = "different"
        else:
            outcome, reason = open_proof(args, original, mutant, folder)
            print(f"{name}: {reason}", flush=True)
        seconds = time.time() - start
        print(f"{name}: {'PROVED' if outcome == 'proved' else 'NOT PROVED'} ({outcome}, {seconds:.0f} s)",
              flush=True)
        proved = proved and outcome == "proved"
    return 0 if proved else 1


if __name__ == "__main__":
    sys.exit(main())
