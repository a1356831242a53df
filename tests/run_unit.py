import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import unittest

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT / "checks"))

import mbf_model as model
from simulation import CheckError, run

UNIT = ROOT / "tests" / "unit"
SIMULATOR = {}
BUILD = ROOT / "build" / "unit_sim"
RTL = ROOT / "rtl"
MUTANT_PATCHES = ROOT / "tests" / "cases" / "unit_mutants"


class Failure(Exception):
    pass


def rtl_files(*folders):
    files = []
    for folder in folders:
        found = sorted((RTL / folder).glob("*.sv"))
        if not found:
            raise Failure(f"no RTL in {RTL / folder}")
        files += found
    return files


def cell_models():
    """Model of the clock-gate cell, unless rtl/models holds one."""
    if any("module ICGx1_ASAP7_75t_R" in f.read_text() for f in (RTL / "models").glob("*.sv")):
        return []
    return [ROOT / "tb" / "ICGx1_ASAP7_75t_R.sv"]


def simulate(name, top, files, parameters=None, plusargs=()):
    listing = BUILD / f"{name}.f"
    listing.write_text("".join(f"{path}\n" for path in files + cell_models()))
    try:
        parameter_text = " ".join(SIMULATOR["parameter"].format(name=key, value=value)
                                  for key, value in (parameters or {}).items())
        command = SIMULATOR["command"].format(files=listing, top=top, timescale="1ns/1ps",
                                              parameters=parameter_text, plusargs=" ".join(plusargs))
    except (KeyError, IndexError) as error:
        raise Failure(f"simulator command line has an unknown placeholder {error}")
    log = BUILD / f"{name}.log"
    try:
        returncode, text = run(command, log, SIMULATOR["timeout"])
    except CheckError as error:
        raise Failure(f"simulation of {name}: {error}")
    if returncode:
        raise Failure(f"simulation of {name} exited with {returncode}:\n" + "\n".join(text.splitlines()[-15:]))
    if not re.search(r"^DONE|^CHECKS", text, re.M):
        raise Failure(f"simulation of {name} did not finish, see {log}")
    return [line for line in text.splitlines() if line.strip()]


def test_model():
    suite = unittest.defaultTestLoader.discover(str(ROOT / "tests"), pattern="test_model.py")
    result = unittest.TextTestRunner(stream=sys.stdout, verbosity=0).run(suite)
    if not result.wasSuccessful() or result.testsRun == 0:
        raise Failure("model self-checks failed")
    print(f"  {result.testsRun} model self-checks passed")


# delay engine at both lane counts

def engine_cases(lanes, rng):
    updates = 2048 * lanes // 32
    cases = [(256, 4096, updates), (256, -4096, updates)]
    cases += [(int(rng.integers(0, 512)), int(rng.integers(-16383, 16384)), updates) for _ in range(24)]
    cases += [(3, 0, 8), (511, 0, 8), (40, 16383, updates), (470, -16383, updates),
              (32, 9000, 64), (480, -9000, 64), (100, -1, 32), (100, 1, 32)]
    return cases


def test_delay_engine():
    rng = np.random.default_rng(11)
    for lanes in (32, 16):
        cases = engine_cases(lanes, rng)
        path = BUILD / f"delay_engine_{lanes}.cases"
        path.write_text("".join(f"{d} {r} {u}\n" for d, r, u in cases))
        lines = simulate(f"delay_engine_{lanes}", "delay_engine_tb",
                         [UNIT / "delay_engine_tb.sv", *rtl_files("common", "models"),
                          RTL / "part" / "mbf_delay_engine.sv"],
                         {"LANES": lanes}, [f"+cases={path}"])
        loaded = {}
        steps = {}
        delays = {}
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "LOAD":
                loaded[int(fields[1])] = int(fields[2])
            elif fields and fields[0] == "STEP":
                steps[int(fields[1]), int(fields[2])] = int(fields[3])
            elif fields and fields[0] == "DELAY":
                delays[int(fields[1]), int(fields[2])] = int(fields[3])
        compared = 0
        for number, (start, rate, updates) in enumerate(cases):
            want_steps, want_delay = model.delay_engine([start], [rate], updates, lanes)
            if loaded.get(number) != want_delay[0, 0]:
                raise Failure(f"LANES {lanes} case {number}: initial delay {loaded.get(number)}, "
                              f"model {want_delay[0, 0]}")
            for n in range(updates):
                if steps.get((number, n)) != want_steps[n, 0] or delays.get((number, n + 1)) != want_delay[n + 1, 0]:
                    raise Failure(f"LANES {lanes} case {number} (delay {start}, rate {rate}) update {n}: "
                                  f"count {steps.get((number, n))} delay {delays.get((number, n + 1))}, "
                                  f"model {want_steps[n, 0]} {want_delay[n + 1, 0]}")
                compared += 1
        for number in (0, 1):
            start, rate, updates = cases[number]
            moved = delays[number, updates] - loaded[number]
            print(f"  LANES {lanes}: rate {rate} over 2048 samples ({updates} updates) moves the delay "
                  f"from {loaded[number]} to {delays[number, updates]} ({moved:+d} samples)")
            if abs(moved) != 128:
                raise Failure(f"LANES {lanes}: rate {rate} moved the delay {moved} samples, not 128")
        print(f"  LANES {lanes}: {len(cases)} cases, {compared} updates equal to the model")


# macro models

def test_macros():
    lines = simulate("macros", "macro_tb", [UNIT / "macro_tb.sv", *rtl_files("models")])
    summary = [line for line in lines if line.startswith("CHECKS")]
    if not summary or not summary[0].endswith("ERRORS 0"):
        raise Failure("macro model checks failed:\n" + "\n".join(lines[-10:]))
    print(f"  {summary[0].split()[1]} reads checked")


# delay line prefetch slices, with the partition's line control

def delay_line_stimulus(rng):
    cycles = 2600
    starts = []
    cycle = 1040 + int(rng.integers(0, 4))
    while cycle < cycles - 160:
        starts.append(cycle)
        cycle += int(rng.integers(150, 400))
    entries = {}
    for number, start in enumerate(starts):
        elements = [(int(rng.integers(32, 481)), int(rng.integers(-16383, 16384))) for _ in range(8)]
        if number == 0:
            # limits, and initial delays outside them
            elements[:4] = [(32, 16383), (480, -16383), (3, 9000), (511, -9000)]
        for group in range(16):
            delay, rate = elements[group // 2] if group % 2 == 0 else (int(rng.integers(0, 512)), 0)
            entries[start + group] = (1 if group == 15 else 0, group, model.encode_entry(delay, rate))
    rows = []
    for cycle in range(cycles):
        kind, group, data = entries.get(cycle, (0, 0, 0))
        rows.append(f"{int(cycle < 4)} {int(cycle >= 5 and cycle % 2 == 1)} {int(rng.integers(0, 256)):02x} "
                    f"{int(cycle in entries)} {kind} {group} {data:06x}\n")
    return "".join(rows), len(starts)


def test_delay_line():
    for lanes in (32, 16):
        for seed in (21, 22, 23):
            name = f"delay_line_{lanes}_{seed}"
            text, lines_loaded = delay_line_stimulus(np.random.default_rng(seed + lanes))
            path = BUILD / f"{name}.stimulus"
            path.write_text(text)
            lines = simulate(name, "delay_line_tb",
                             [UNIT / "delay_line_tb.sv", *rtl_files("part", "common", "models"),
                              UNIT / "mbf_part_checks.sv"],
                             {"LANES": lanes}, [f"+stimulus={path}"])
            summary = next((line.split() for line in lines if line.startswith("CHECKS")), None)
            if summary is None or len(summary) != 11:
                raise Failure(f"{name}: no summary line in the simulation log")
            counts = dict(zip(summary[1::2], map(int, summary[2::2])))
            if counts["ERRORS"] != 0:
                raise Failure(f"{name}: {counts['ERRORS']} slice errors")
            if counts["loads"] != 8 * lines_loaded or min(counts["current"], counts["next"], counts["updates"]) == 0:
                raise Failure(f"{name}: too little checked: {' '.join(summary)}")
            print(f"  LANES {lanes} seed {seed}: {lines_loaded} lines, {counts['updates']} updates, "
                  f"{counts['current']} current and {counts['next']} next slices equal to the stored words")


# forward entries at the top, with probe partitions

def test_tile_forward():
    files = [UNIT / "tile_forward_tb.sv", UNIT / "mbf_part_probe.sv", *rtl_files("top", "common", "models")]
    lines = simulate("tile_forward", "tile_forward_tb", files)
    start = next(int(line.split()[1]) for line in lines if line.startswith("T0"))
    symbols = {}
    seen = []
    for line in lines:
        fields = line.split()
        if fields[0] == "DL":
            symbols[int(fields[1]) - start] = int(fields[2], 16)
        elif fields[0] == "PRM":
            if fields[3] == "unknown":
                raise Failure(f"unknown prm_valid: {line}")
            partition = int(fields[1][-1])
            seen.append((int(fields[2]) - start, partition, int(fields[3]), int(fields[4]), int(fields[5], 16)))
    tile = model.TileModel(np.zeros((1, 256), dtype=bool))
    tile.run(symbols, set(), max(symbols) + 10)
    expected = []
    for cycle, partition, kind, address, data in tile.bus_entries:
        for target in ([partition] if partition is not None else range(4)):
            expected.append((cycle, target, kind, address, data))
    if sorted(seen) != sorted(expected):
        extra = sorted(set(seen) - set(expected))
        missing = sorted(set(expected) - set(seen))
        raise Failure(f"parameter buses differ from the model: unexpected {extra}, missing {missing}")
    forwards = [entry for entry in seen if entry[2] == model.ENTRY_RESERVED]
    first = forwards[0]
    print(f"  forward to partition {first[1]}: type 3, address {first[3]}, data {first[4]:024x}, "
          f"in cycle {first[0]}, on no other bus")
    print(f"  {len(forwards)} forward and {len(seen) - len(forwards)} control entries equal to the model")


# partition alone: sums and latency

def partition_stimulus(rng):
    cycles = 3400
    rst_n = [0] * 4 + [1] * (cycles - 4)
    fe_phase = [int(t >= 5 and t % 2 == 1) for t in range(cycles)]
    fe_data = [0] * cycles
    for t in range(4, cycles - 1, 2):
        vector = int(rng.integers(0, 1 << 32)) << 32 | int(rng.integers(0, 1 << 32))
        fe_data[t] = vector
        fe_data[t + 1] = vector
    entries = {}
    loads = (150, 1300, 2400)
    for number, start in enumerate(loads):
        for group in range(16):
            data = 0
            for slot in range(4):
                if number == 2 and group < 2:
                    # clamp cases: initial delays outside the limits and fast rates into them
                    delay, rate = ((3, 0), (511, 0), (40, 16000), (470, -16000))[slot]
                else:
                    delay, rate = int(rng.integers(0, 512)), int(rng.integers(-16383, 16384))
                data |= model.encode_entry(delay, rate) << (24 * slot)
            entries[start + group] = (1 if group == 15 else 0, group, data)
    entries[1250] = (2, 0, 0x4C83)
    entries[1100] = (3, 5, int(rng.integers(0, 1 << 62)))
    commit_c = loads[2] + 20 + (1 if fe_phase[loads[2] + 20] else 0)
    entries[loads[2] + 17] = (2, 0, 0x5005)
    entries[commit_c - 1] = (2, 0, 0x0000)
    return rst_n, fe_phase, fe_data, entries, loads


def test_partition():
    for lanes in (32, 16):
        rng = np.random.default_rng(12 + lanes)
        rst_n, fe_phase, fe_data, entries, loads = partition_stimulus(rng)
        path = BUILD / f"partition_{lanes}.stimulus"
        with open(path, "w") as out:
            for t in range(len(rst_n)):
                kind, address, data = entries.get(t, (0, 0, 0))
                out.write(f"{rst_n[t]} {fe_phase[t]} {fe_data[t]:016x} {int(t in entries)} {kind} {address} {data:024x}\n")
        lines = simulate(f"partition_{lanes}", "partition_tb",
                         [UNIT / "partition_tb.sv", *rtl_files("part", "common", "models"), UNIT / "mbf_part_checks.sv"],
                         {"LANES": lanes}, [f"+stimulus={path}"])
        unknown = [line for line in lines if line.startswith("UNKNOWN")]
        if unknown:
            raise Failure(f"LANES {lanes}: sum_valid unknown in {len(unknown)} cycles, first {unknown[0]}")
        seen = {}
        for line in lines:
            fields = line.split()
            if fields[0] == "SUM":
                seen[int(fields[1])] = (int(fields[2]), int(fields[3], 16))
        partition = model.PartitionModel(lanes)
        expected = partition.run(rst_n, fe_phase, fe_data, entries)
        for line in partition.log:
            print(f"  LANES {lanes}: {line}")
        for cycle in sorted(set(seen) | set(expected)):
            if seen.get(cycle) != expected.get(cycle):
                raise Failure(f"LANES {lanes}: sum port in cycle {cycle} is {seen.get(cycle)}, "
                              f"model {expected.get(cycle)}")
        period = model.update_period(lanes)
        commit, run = next((c, r) for c, r in partition.runs if r.first_update == 0)
        first_pair = min(c for c in seen if seen[c][0] == 1 and c > commit)
        latency = first_pair - (commit + period * run.first_update)
        limit_in_interface = model.SUM_OFFSET[lanes] + 1
        print(f"  LANES {lanes}: {len(seen)} valid sum pairs equal to the model")
        print(f"FIGURE element_to_sum_cycles{'' if lanes == 32 else '_lanes16'} {latency}")
        if latency > 10:
            raise Failure(f"LANES {lanes}: element to sum takes {latency} cycles, above the limit of 10")
        if latency != limit_in_interface:
            raise Failure(f"LANES {lanes}: element to sum takes {latency} cycles, the interface gives "
                          f"{limit_in_interface}")


# dead-element mask at the partition

def test_dead_element():
    for lanes in (32, 16):
        lines = simulate(f"dead_element_{lanes}", "dead_element_tb",
                         [UNIT / "dead_element_tb.sv", *rtl_files("part", "common", "models"),
                          UNIT / "mbf_part_checks.sv"],
                         {"LANES": lanes})
        for line in lines:
            if line.startswith("LINE"):
                print(f"  LANES {lanes}: {line}")
        summary = [line for line in lines if line.startswith("CHECKS")]
        if not summary or not summary[0].endswith("ERRORS 0"):
            raise Failure(f"LANES {lanes}: dead-element mask checks failed:\n" + "\n".join(lines[-10:]))
        print(f"  LANES {lanes}: {summary[0].split()[1]} checks passed")


def summary_counts(name, lines, fields):
    summary = next((line.split() for line in lines if line.startswith("CHECKS")), None)
    if summary is None or len(summary) != 2 * fields + 1:
        raise Failure(f"{name}: no summary line in the simulation log")
    counts = dict(zip(summary[1::2], summary[2::2]))
    if counts["ERRORS"] != "0":
        raise Failure(f"{name}: {counts['ERRORS']} errors:\n" + "\n".join(lines[-12:]))
    return counts


# write buffers of the delay lines against the stored words

def test_write_buffer():
    for lanes in (32, 16):
        name = f"write_buffer_{lanes}"
        lines = simulate(name, "write_buffer_tb",
                         [UNIT / "write_buffer_tb.sv", *rtl_files("part", "common", "models"),
                          UNIT / "mbf_part_checks.sv"],
                         {"LANES": lanes})
        counts = summary_counts(name, lines, 6)
        clocks = next((line.split()[1:] for line in lines if line.startswith("WCLK")), None)
        words = int(counts["writes"])
        if clocks is None or len(clocks) != 8 or any(int(count) != words for count in clocks):
            raise Failure(f"{name}: write clocks of the macros {clocks} for {words} words")
        if int(counts["columns"], 16) != 0xFE or int(counts["longest"]) <= 512 or int(counts["words"]) == 0:
            raise Failure(f"{name}: too little checked: {counts}")
        for line in lines:
            if line.startswith("RESET"):
                print(f"  LANES {lanes}: {line}")
        print(f"  LANES {lanes}: {counts['words']} word comparisons, all equal to the samples, {words} words "
              f"written with one write clock each, {counts['resets']} resets in mid-word, {counts['longest']} "
              f"samples in the longest run")


# gates of the write buffers and the word write, from the write pointer alone

def test_write_pointer():
    for seed in (1, 2):
        name = f"write_pointer_{seed}"
        lines = simulate(name, "write_pointer_tb", [UNIT / "write_pointer_tb.sv", RTL / "part" / "mbf_write_pointer.sv"],
                         {"SEED": seed})
        counts = {key: int(value, 16 if key == "columns" else 10)
                  for key, value in summary_counts(name, lines, 10).items()}
        opens = next((list(map(int, line.split()[1:])) for line in lines if line.startswith("OPENS")), None)
        if opens is None or len(opens) != 8 or min(opens) == 0 or sum(opens) != counts["writes"]:
            raise Failure(f"{name}: gates opened {opens} times for {counts['writes']} write cycles")
        if (counts["columns"] != 0xFF or counts["wraps"] < 2 or counts["longest"] <= 1024
                or min(counts["idle"], counts["blocked"], counts["first"]) == 0):
            raise Failure(f"{name}: too little checked: {counts}")
        print(f"  seed {seed}: {counts['cycles']} cycles with all eight gates compared, {counts['writes']} write "
              f"cycles, {counts['idle']} idle and {counts['blocked']} in reset with fe_phase high, "
              f"{counts['resets']} resets covering all eight columns, {counts['first']} writes in the first "
              f"cycle after a reset, {counts['wraps']} pointer wraps")


# dead-element mask through a reset, against a partition that never had one

def test_mask_reset():
    for lanes in (32, 16):
        name = f"mask_reset_{lanes}"
        lines = simulate(name, "mask_reset_tb",
                         [UNIT / "mask_reset_tb.sv", *rtl_files("part", "common", "models"),
                          UNIT / "mbf_part_checks.sv"],
                         {"LANES": lanes})
        counts = summary_counts(name, lines, 2)
        for line in lines:
            if line.split()[0] in ("BEFORE", "AFTER", "UNDEFINED"):
                print(f"  LANES {lanes}: {line}")
        print(f"  LANES {lanes}: {counts['compared']} checks passed")


# macro outputs between reads, through the wrappers

def test_macro_hold():
    lines = simulate("macro_hold", "macro_hold_tb", [UNIT / "macro_hold_tb.sv", *rtl_files("common", "models")])
    counts = summary_counts("macro_hold", lines, 4)
    if int(counts["holds"]) == 0 or int(counts["reads"]) == 0:
        raise Failure(f"macro_hold: too little checked: {counts}")
    print(f"  {counts['holds']} idle cycles with rdata held, {counts['reads']} reads, "
          f"{counts['writes']} writes between them")


# every engine of a slice after each entry of a line load

def line_load_stimulus(rng, cycles, resets=()):
    """Stimulus rows of the delay-line testbenches, one per cycle. resets
    lists the first cycle and length of each reset after the one at cycle 0."""
    windows = [(0, 4), *resets]
    reset_low = [any(first <= t < first + length for first, length in windows) for t in range(cycles)]
    phases = []
    released = 0
    for t in range(cycles):
        if reset_low[t]:
            released = t + 1
        phases.append(int(not reset_low[t] and t > released and (t - released) % 2 == 1))

    # complete loads, none cut by a reset
    entries = {}
    starts = []
    for number, (first, length) in enumerate(windows):
        end = windows[number + 1][0] if number + 1 < len(windows) else cycles
        start = first + length + int(rng.integers(10, 40))
        while start + 16 < end:
            starts.append(start)
            for group in range(16):
                delay, rate = int(rng.integers(0, 512)), int(rng.integers(-16383, 16384))
                if len(starts) == 1 and group < 4:
                    # limits, and initial delays outside them
                    delay, rate = ((3, 16383), (511, -16383), (32, 9000), (480, -9000))[group]
                entries[start + group] = (1 if group == 15 else 0, group, model.encode_entry(delay, rate))
            start += int(rng.integers(60, 300))

    rows = []
    for t in range(cycles):
        kind, group, data = entries.get(t, (0, 0, 0))
        rows.append(f"{int(reset_low[t])} {phases[t]} {int(rng.integers(0, 1 << 16)):04x} "
                    f"{int(t in entries)} {kind} {group} {data:06x}\n")
    return "".join(rows), len(starts)


def test_delay_load():
    for lanes in (32, 16):
        name = f"delay_load_{lanes}"
        text, lines_loaded = line_load_stimulus(np.random.default_rng(31 + lanes), 1600)
        path = BUILD / f"{name}.stimulus"
        path.write_text(text)
        lines = simulate(name, "delay_load_tb",
                         [UNIT / "delay_load_tb.sv", *rtl_files("part", "common", "models"),
                          UNIT / "mbf_part_checks.sv"],
                         {"LANES": lanes}, [f"+stimulus={path}"])
        counts = {key: int(value) for key, value in summary_counts(name, lines, 5).items()}
        if counts["loads"] != 16 * lines_loaded or min(counts["waiting"], counts["updates"]) == 0:
            raise Failure(f"{name}: too little checked: {counts}")
        print(f"  LANES {lanes}: {lines_loaded} lines, {counts['loads']} entries, {counts['engines']} engine states "
              f"equal to their own entries, {counts['waiting']} of them while a load had not yet reached the engine")


# refills of the next slices at each slot's turn in the read rotation

def test_read_rotation():
    for lanes in (32, 16):
        name = f"read_rotation_{lanes}"
        text, lines_loaded = line_load_stimulus(np.random.default_rng(41 + lanes), 1600, [(803, 3)])
        path = BUILD / f"{name}.stimulus"
        path.write_text(text)
        lines = simulate(name, "read_rotation_tb",
                         [UNIT / "read_rotation_tb.sv", *rtl_files("part", "common", "models"),
                          UNIT / "mbf_part_checks.sv"],
                         {"LANES": lanes}, [f"+stimulus={path}"])
        counts = {key: int(value) for key, value in summary_counts(name, lines, 5).items()}
        slots = next((list(map(int, line.split()[1:])) for line in lines if line.startswith("SLOTS")), None)
        if slots is None or len(slots) != 8 or min(slots) == 0 or counts["resets"] != 1 or counts["full"] == 0:
            raise Failure(f"{name}: too little checked: refills by slot {slots}, {counts}")
        print(f"  LANES {lanes}: {lines_loaded} lines and a reset, {counts['refills']} refills at their slot's turn "
              f"(by slot {' '.join(map(str, slots))}), {counts['full']} turns with the next slice full")


TESTS = {
    "model": test_model,
    "delay_engine": test_delay_engine,
    "macros": test_macros,
    "tile_forward": test_tile_forward,
    "partition": test_partition,
    "dead_element": test_dead_element,
    "write_buffer": test_write_buffer,
    "mask_reset": test_mask_reset,
    "macro_hold": test_macro_hold,
    "delay_line": test_delay_line,
    "write_pointer": test_write_pointer,
    "delay_load": test_delay_load,
    "read_rotation": test_read_rotation,
}


# surviving mutants of sign-off's draws, each with the unit test that must fail on it
MUTANTS = [
    ("element_load", "delay_load"),
    ("turn_order", "read_rotation"),
]


def judge_mutants(folder):
    """Runs each mutant's test on a patched copy of the RTL. A mutant counts
    as caught only when a simulation ran to its summary with errors, so that
    a copy that does not compile is not taken for a kill."""
    global RTL, BUILD
    caught = 0
    for name, test in MUTANTS:
        patch_path = MUTANT_PATCHES / f"{name}.patch"
        if not patch_path.is_file():
            print(f"FAIL {name}: no patch {patch_path}")
            continue
        copy = folder / name
        shutil.rmtree(copy, ignore_errors=True)
        copy.mkdir(parents=True)
        shutil.copytree(ROOT / "rtl", copy / "rtl")
        with open(patch_path) as patch:
            result = subprocess.run(["patch", "-s", "-p1", "-d", str(copy)], stdin=patch,
                                    capture_output=True, text=True)
        if result.returncode:
            print(f"FAIL {name}: the patch does not apply: {(result.stdout + result.stderr).strip()}")
            continue
        RTL = copy / "rtl"
        BUILD = copy / "sim"
        BUILD.mkdir()
        print(f"{name} ({test}):")
        try:
            TESTS[test]()
        except Failure as failure:
            text = "\n".join(log.read_text() for log in sorted(BUILD.glob("*.log")))
            found = re.findall(r"^CHECKS .* ERRORS [1-9]\d*$", text, re.M)
            if found:
                caught += 1
                for message in re.findall(r"cycle \d+ (?:slot|group) \d+: .*", text)[:2]:
                    print(f"  {message}")
                print(f"PASS {name}: {test} fails on it, {found[0]}")
            else:
                print(f"FAIL {name}: {test} failed without a checked error: {failure}")
        else:
            print(f"FAIL {name}: {test} passes on the mutant")
    print(f"{caught} of {len(MUTANTS)} mutants caught")
    return caught == len(MUTANTS)


def main():
    global RTL, BUILD
    parser = argparse.ArgumentParser(description="Unit tests of the model and of RTL blocks.")
    parser.add_argument("--only", nargs="+", choices=TESTS)
    parser.add_argument("--simulator", default="",
                        help="command line with {files}, {top}, {timescale}, {parameters} and {plusargs}")
    parser.add_argument("--parameter", default="", help="one parameter's option, with {name} and {value}")
    parser.add_argument("--timeout", type=float, default=600, help="seconds for each simulation")
    parser.add_argument("--rtl", type=pathlib.Path, default=RTL,
                        help="RTL folder with common, models, part and top, such as a changed copy")
    parser.add_argument("--build", type=pathlib.Path, default=BUILD, help="folder for the simulations")
    parser.add_argument("--mutants", type=pathlib.Path, nargs="?", const=ROOT / "build" / "unit_mutants",
                        help="instead of the tests, run each mutant's test on a patched copy of the RTL in this "
                             "folder, and fail unless every one fails")
    arguments = parser.parse_args()
    if not arguments.simulator.strip() or not arguments.parameter.strip():
        parser.error("--simulator and --parameter are needed (make unit gives them from tools/checks.mk)")
    SIMULATOR.update(command=arguments.simulator, parameter=arguments.parameter, timeout=arguments.timeout)
    if arguments.mutants:
        sys.exit(0 if judge_mutants(arguments.mutants.resolve()) else 1)
    RTL = arguments.rtl.resolve()
    BUILD = arguments.build.resolve()
    BUILD.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for name in arguments.only or TESTS:
        print(f"{name}:")
        try:
            TESTS[name]()
        except Failure as failure:
            failed += 1
            print(f"FAIL {name}: {failure}")
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
