#!/usr/bin/env python3
"""Prints the targets that the sign-off command does not measure against
their measured values, and fails on a miss or on a missing source."""

import argparse
import functools
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"

# The outline was sized once from the first synthesis. Netlists of the
# frozen RTL may move the figure by a point either way.
FREEZE_UTILIZATION = 0.54
FREEZE_TOLERANCE = 0.01
SLVT_LIMIT = 0.35
ELEMENT_TO_SUM_LIMIT = 10
LINE_START_LIMIT = 24
UPLINK_MINIMUM = 500
CHAIN_BALANCE = 0.05
CHANNEL_LIMIT = 12.0
UNPLACED_MASTERS = ("FILLER", "TAPCELL")

# Clock structure and hold buffers against release 2.0's routed layouts
# (run 29), by the project's own reports.
SCAN_HOLD_BASELINE = {"mbf_part": 859, "mbf_tile": 882}
SCAN_HOLD_CUT = 0.75
FOCUS_HOLD_LIMIT = 150
TOP_HOLD_LIMIT = 900
PIN_WINDOW = {"SS": 4.0, "FF": 5.0}
LEAD_SPREAD_LIMIT = 10.0
TOP_SKEW_LIMIT = 28.0
TOP_SKEW_OFFSETS_LIMIT = 40.0
PARTITION_SKEW_BASELINE = {"SS": 13.6, "FF": 12.0}


class Missing(Exception):
    pass


@functools.lru_cache(maxsize=None)
def read(path):
    path = ROOT / path
    if not path.is_file():
        raise Missing(f"{path.relative_to(ROOT)} is missing")
    return path.read_text()


def metrics(path):
    values = {}
    for line in read(path).splitlines():
        fields = line.split()
        if len(fields) == 2:
            values[fields[0]] = fields[1]
    return values


def metric(values, key, path):
    if key not in values:
        raise Missing(f"{path} has no {key}")
    try:
        return float(values[key])
    except ValueError:
        raise Missing(f"{path}: {key} is '{values[key]}'")


def figure(path, name):
    found = re.findall(rf"^FIGURE {name} (-?\d+(?:\.\d+)?)$", read(path), re.M)
    if not found:
        raise Missing(f"{path} prints no FIGURE {name}")
    return float(found[-1])


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = path.read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def def_header(path):
    path = ROOT / path
    if not path.is_file():
        raise Missing(f"{path.relative_to(ROOT)} is missing")
    with path.open() as stream:
        head = stream.read(65536)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not units or not die:
        raise Missing(f"{path.relative_to(ROOT)} has no units or die area")
    return int(units.group(1)), [int(value) for value in die.groups()]


def instances(path, master):
    pattern = rf"^\s*- (\S+) {re.escape(master)} \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    return re.findall(pattern, read(path), re.M)


def fresh(path, *sources):
    """A report older than what it reports on describes an earlier run."""
    for source in sources:
        if (ROOT / source).is_file() and (ROOT / path).stat().st_mtime < (ROOT / source).stat().st_mtime:
            raise Missing(f"{path} is older than {source}")


def settings(design):
    text = read(f"flow/settings/{design}.tcl")
    values = dict(re.findall(r"^set (\w+) ([\d.]+)\s*$", text, re.M))
    return {key: float(value) for key, value in values.items()}


def freeze_utilization(part_dir, report):
    """Synthesized cells and macros, with the taps that the floorplan adds,
    over the core. The scan swap and the repairs come later."""
    netlist = f"{part_dir}/1_synth.v"
    floorplan = f"{part_dir}/2_floorplan.def"
    libraries = sorted(LEF_DIR.glob("asap7sc7p5t_28_*_1x_*.lef")) + [LEF_DIR / "fakeregfile_64x64.lef"]
    sizes = lef_sizes(libraries)
    masters = re.findall(r"^\s+(\w+)\s+\S+\s*\(", read(netlist), re.M)
    masters = [master for master in masters if master not in ("module", "input", "output", "wire")]
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        raise Missing(f"{netlist}: no LEF size for {unknown[:3]}")
    fresh(floorplan, netlist)
    taps = re.findall(r"^\s*- \S+ (TAPCELL\w*) ", read(floorplan), re.M)
    if not taps:
        raise Missing(f"{floorplan} has no taps")
    area = sum(sizes[master] for master in masters + taps)
    core = metric(metrics(report), "core_area", report)
    fresh(report, f"{part_dir}/final.odb")
    return area / core, f"{netlist}, {floorplan}, {report}"


def chain_record(level_dir):
    path = f"{level_dir}/4_place.log"
    found = re.findall(r"^scan chains: ([\d ]+)$", read(path), re.M)
    if len(found) != 1:
        raise Missing(f"{path}: {len(found)} 'scan chains:' lines")
    return [int(length) for length in found[0].split()], path


def channels(part_dir, tile_dir):
    layout = f"{tile_dir}/final.def"
    view = f"{part_dir}/views/mbf_part.lef"
    units, _ = def_header(layout)
    places = sorted(int(x) for _, x, _ in instances(layout, "mbf_part"))
    if len(places) != 4:
        raise Missing(f"{layout} places {len(places)} partitions")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", read(view), re.M)
    if not size:
        raise Missing(f"{view} has no SIZE")
    fresh(view, f"{part_dir}/final.odb")
    width = float(size.group(1))
    gaps = [(places[index + 1] - places[index]) / units - width for index in range(3)]
    return gaps, (width, float(size.group(2)))


def placed_cells(path):
    """Instance names of a DEF's components, without fill and taps."""
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", read(path), re.M | re.S)
    if not section:
        raise Missing(f"{path} has no COMPONENTS")
    found = re.findall(r"^\s*- (\S+) (\S+) [^;\n]*?\+ (?:PLACED|FIXED)", section.group(1), re.M)
    if not found:
        raise Missing(f"{path} places no component")
    return {name for name, master in found if not master.startswith(UNPLACED_MASTERS)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-dir", default="build/flow/mbf_part")
    parser.add_argument("--tile-dir", default="build/flow/mbf_tile")
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--latency-log", required=True)
    parser.add_argument("--unit-log", required=True)
    args = parser.parse_args()
    part = args.part_dir
    tile = args.tile_dir

    rows = []

    def row(name, target, measure):
        try:
            shown, met, source = measure()
        except (Missing, OSError) as error:
            rows.append((name, target, "missing", "FAIL", str(error)))
            return
        rows.append((name, target, shown, "ok" if met else "FAIL", source))

    def utilization():
        value, source = freeze_utilization(part, f"{part}/reports/final.func.metrics")
        return f"{100 * value:.1f}%", abs(value - FREEZE_UTILIZATION) <= FREEZE_TOLERANCE, source

    def routed_utilization():
        path = f"{part}/reports/final.func.metrics"
        value = metric(metrics(path), "utilization", path)
        fresh(path, f"{part}/final.odb")
        return f"{100 * value:.1f}%", True, path

    def slvt(levels):
        def measure():
            slvt_cells = cells = 0.0
            sources = []
            for directory, copies in levels:
                path = f"{directory}/reports/final.func.metrics"
                values = metrics(path)
                fresh(path, f"{directory}/final.odb")
                slvt_cells += copies * metric(values, "cells_SL", path)
                cells += copies * metric(values, "cells_without_taps", path)
                sources.append(path)
            share = slvt_cells / cells
            return f"{100 * share:.1f}%", share <= SLVT_LIMIT, ", ".join(sources)
        return measure

    def bound(path, name, limit, at_least=False):
        def measure():
            value = figure(path, name)
            met = value >= limit if at_least else value <= limit
            return f"{value:g}", met, path
        return measure

    def chains(directory):
        def measure():
            lengths, path = chain_record(directory)
            spread = (max(lengths) - min(lengths)) / max(lengths)
            shown = f"{' '.join(map(str, lengths))} ({100 * spread:.1f}%)"
            return shown, spread <= CHAIN_BALANCE, path
        return measure

    def outline():
        frozen = settings("mbf_part")
        units, (x0, y0, x1, y1) = def_header(f"{part}/final.def")
        width, height = (x1 - x0) / units, (y1 - y0) / units
        _, view = channels(part, tile)
        wanted = (frozen["die_width"], frozen["die_height"])
        met = (width, height) == wanted and view == wanted
        return (f"{width:g} x {height:g} um (view {view[0]:g} x {view[1]:g})", met,
                f"{part}/final.def, {part}/views/mbf_part.lef")

    def channel_width():
        gaps, _ = channels(part, tile)
        return (f"{max(gaps):.2f} um widest", max(gaps) <= CHANNEL_LIMIT,
                f"{tile}/final.def, {part}/views/mbf_part.lef")

    def hold_figure(directory, name):
        path = f"{directory}/reports/hold_classes.txt"
        fresh(path, f"{directory}/final.v")
        return figure(path, f"hold_buffers_{name}"), path

    def scan_hold(directory, design):
        def measure():
            value, path = hold_figure(directory, "scan_input")
            baseline = SCAN_HOLD_BASELINE[design]
            cut = 1 - value / baseline
            return f"{value:g} ({100 * cut:.0f}% under {baseline})", cut >= SCAN_HOLD_CUT, path
        return measure

    def hold_limit(name, limit):
        def measure():
            value, path = hold_figure(tile, name)
            return f"{value:g}", value <= limit, path
        return measure

    def report_metric(path, key, limit, at_least=False, source=None):
        def measure():
            value = metric(metrics(path), key, path)
            fresh(path, source or f"{tile}/final.odb")
            met = value >= limit if at_least else value <= limit
            return f"{value:.1f}", met, path
        return measure

    frozen = settings("mbf_part")
    row("partition utilization at freeze", f"{100 * FREEZE_UTILIZATION:.0f}%", utilization)
    row("partition utilization, routed", "report only", routed_utilization)
    row("SLVT share, mbf_part", f"<= {100 * SLVT_LIMIT:.0f}%", slvt([(part, 1)]))
    row("SLVT share, mbf_tile top", f"<= {100 * SLVT_LIMIT:.0f}%", slvt([(tile, 1)]))
    row("SLVT share, whole tile", f"<= {100 * SLVT_LIMIT:.0f}%", slvt([(tile, 1), (part, 4)]))
    row("element to sum, cycles", f"<= {ELEMENT_TO_SUM_LIMIT}",
        bound(args.unit_log, "element_to_sum_cycles", ELEMENT_TO_SUM_LIMIT))
    row("line start, cycles", f"<= {LINE_START_LIMIT}", bound(args.latency_log, "line_start_cycles", LINE_START_LIMIT))
    row("uplink samples per kcycle", f">= {UPLINK_MINIMUM}",
        bound(args.workload_log, "uplink_samples_per_kcycle", UPLINK_MINIMUM, at_least=True))
    row("scan chains, mbf_part", f"within {100 * CHAIN_BALANCE:.0f}%", chains(part))
    row("scan chains, mbf_tile top", f"within {100 * CHAIN_BALANCE:.0f}%", chains(tile))
    row("partition outline", f"{frozen.get('die_width', 0):g} x {frozen.get('die_height', 0):g} um", outline)
    row("channel between partitions", f"<= {CHANNEL_LIMIT:g} um", channel_width)
    row("hold buffers on scan inputs, mbf_part", f"{100 * SCAN_HOLD_CUT:.0f}% under 2.0",
        scan_hold(part, "mbf_part"))
    row("hold buffers on scan inputs, mbf_tile top", f"{100 * SCAN_HOLD_CUT:.0f}% under 2.0",
        scan_hold(tile, "mbf_tile"))
    row("hold buffers on focus-macro inputs", f"<= {FOCUS_HOLD_LIMIT}",
        hold_limit("focus_macro_input", FOCUS_HOLD_LIMIT))
    row("hold buffers, mbf_tile top", f"<= {TOP_HOLD_LIMIT}", hold_limit("total", TOP_HOLD_LIMIT))
    for corner in ("SS", "FF"):
        row(f"partition clock pin window, {corner}", f"<= {PIN_WINDOW[corner]:g} ps",
            report_metric(f"{tile}/reports/trunk.metrics", f"{corner}_partition_pins_spread", PIN_WINDOW[corner]))
    row("partition clock pin lag, SS", ">= 0 ps",
        report_metric(f"{tile}/reports/trunk.metrics", "SS_partition_pins_lag_min", 0.0, at_least=True))
    for corner in ("SS", "FF"):
        row(f"focus-macro lead spread, {corner}", f"<= {LEAD_SPREAD_LIMIT:g} ps",
            report_metric(f"{tile}/reports/macro.metrics", f"{corner}_focus_lead_spread", LEAD_SPREAD_LIMIT))
    for corner in ("SS", "FF"):
        row(f"top register skew without offsets, {corner}", f"<= {TOP_SKEW_LIMIT:g} ps",
            report_metric(f"{tile}/reports/macro.metrics", f"{corner}_registers_skew_without_link", TOP_SKEW_LIMIT))
        row(f"top register skew with offsets, {corner}", f"<= {TOP_SKEW_OFFSETS_LIMIT:g} ps",
            report_metric(f"{tile}/reports/macro.metrics", f"{corner}_registers_skew", TOP_SKEW_OFFSETS_LIMIT))
    for corner in ("SS", "FF"):
        row(f"partition register skew, {corner}", f"<= {PARTITION_SKEW_BASELINE[corner]:g} ps",
            report_metric(f"{part}/reports/clock.metrics", f"{corner}_registers_skew",
                          PARTITION_SKEW_BASELINE[corner], source=f"{part}/final.odb"))

    widths = [max(len(str(item[column])) for item in rows) for column in range(4)]
    header = ("target", "limit", "measured", "result", "source")
    widths = [max(width, len(title)) for width, title in zip(widths, header)]
    print("  ".join(title.ljust(width) for title, width in zip(header, widths)) + "  source")
    for item in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(item, widths)) + "  " + item[4])
    misses = [item[0] for item in rows if item[3] != "ok"]
    if misses:
        print(f"TARGETS FAIL: {len(misses)} of {len(rows)} rows missed")
        return 1
    print(f"TARGETS PASS: {len(rows)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
