import os
import re
import signal
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_NAME = re.compile(r"^\s+(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)


class CheckError(Exception):
    pass


def run(command, log, timeout):
    """Runs a simulation into its log. The whole process group is killed at
    the time-out, since the simulator runs under a shell."""
    with log.open("w") as output:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulation ran past {timeout:g} s, see {log}")
    return returncode, log.read_text()


def cell_models(netlists, out_dir):
    """The kit has behavioural models for RVT only. LVT and SLVT cells are
    the same functions, so their models are renamed copies."""
    used = set()
    for netlist in netlists:
        used.update(CELL_NAME.findall(netlist.read_text()))
    kit_files = sorted(CELL_DIR.glob("asap7sc7p5t_*_RVT_*.v"))
    if not kit_files:
        raise CheckError(f"no cell models in {CELL_DIR}")
    modules = {}
    for path in kit_files:
        for match in MODULE.finditer(path.read_text()):
            modules[match.group(1)] = match.group(0)
    missing = sorted(f"{base}_ASAP7_75t_{vt}" for base, vt in used if base not in modules)
    if missing:
        raise CheckError(f"no model for {len(missing)} cells, such as {missing[:3]}")
    copies = out_dir / "cells_lvt_slvt.v"
    with copies.open("w") as out:
        out.write("`timescale 1ns/10ps\n")
        for base, vt in sorted(used):
            if vt == "R":
                continue
            text = modules[base].replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{vt}", 1)
            out.write(f"`celldefine\n{text}\n`endcelldefine\n")
    return [str(path) for path in kit_files] + [str(copies)]
