"""Deliberate test bugs of the frame sequence bit. Each case is a scratch copy
of the sources with its patch, and its one bench run must fail on it."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SOURCES = ("rtl", "tb", "tests", "model", "designs", "design.json")
BUGS = "tests/cases/bench_seq"

# name, bench run
CASES = [
    ("line_restart", "+test=linestart"),
    ("idle_hold", "+test=linestart"),
    ("gated_clock", "+test=reset"),
    ("reset_kept", "+test=reset"),
    ("base_framer", "+test=linestart"),
    ("base_bench", "+test=linestart"),
]


def prepare(name, run, build):
    folder = build / name
    source = folder / "src"
    shutil.rmtree(folder, ignore_errors=True)
    source.mkdir(parents=True)
    for item in SOURCES:
        if (ROOT / item).is_dir():
            shutil.copytree(ROOT / item, source / item, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy(ROOT / item, source / item)
    with open(ROOT / BUGS / f"{name}.patch") as text:
        subprocess.run(["patch", "-s", "-p1", "-d", str(source)], stdin=text, check=True)

    # design description of the copy with the one run, and a configuration that reads it
    description = folder / "mbf_tile.json"
    prefix = source.relative_to(ROOT)
    subprocess.run([sys.executable, "tests/designs.py", str(source / "design.json"), "--prefix", str(prefix),
                    "--out", str(description)], cwd=ROOT, check=True)
    design = json.loads(description.read_text())
    design["bench"]["plusargs"] = [run]
    description.write_text(json.dumps(design, indent=2) + "\n")
    config = folder / "mbf_tile.toml"
    text = (ROOT / "signoff/mbf_tile.toml").read_text()
    text = re.sub(r'^design = ".*"$', f'design = "{description.relative_to(ROOT)}"', text, flags=re.M)
    config.write_text(text)
    return config


def judge(name, config, cores):
    out = Path("build/signoff") / f"tb_seq_{name}"
    result = subprocess.run(["signoff", "run", str(config.relative_to(ROOT)), "--only", "design,bench",
                             "-j", str(cores), "--out", str(out)], cwd=ROOT, capture_output=True, text=True)
    (config.parent / "signoff.log").write_text(result.stdout + result.stderr)
    logs = sorted((ROOT / out / "bench").glob("run.*.log"))
    lines = [line for log in logs for line in log.read_text().splitlines()]
    design_passed = re.search(r"^PASS\s+design", result.stdout, re.M) is not None
    bench_failed = re.search(r"^FAIL\s+bench", result.stdout, re.M) is not None
    ran = any(line.startswith("BENCH FAIL") for line in lines)
    shown = [line for line in lines if line.startswith(("MISMATCH", "ERROR"))][:3]
    if design_passed and bench_failed and ran:
        print(f"{name}: fails as it must")
        for line in shown:
            print(f"  {line}")
        return True
    print(f"{name}: the bench did not fail on this bug (see {config.parent / 'signoff.log'})")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to run, all by default")
    parser.add_argument("--build", default="build/bench_seq")
    parser.add_argument("-j", dest="cores", type=int, default=4)
    arguments = parser.parse_args()

    chosen = [case for case in CASES if not arguments.cases or case[0] in arguments.cases]
    if len(chosen) != len(arguments.cases or CASES):
        print(f"unknown case among {arguments.cases}")
        return 1
    build = ROOT / arguments.build
    failed_to_fail = 0
    for name, run in chosen:
        config = prepare(name, run, build)
        if not judge(name, config, arguments.cores):
            failed_to_fail += 1
    print(f"{len(chosen) - failed_to_fail} of {len(chosen)} deliberate bugs caught")
    return 1 if failed_to_fail else 0


if __name__ == "__main__":
    sys.exit(main())
