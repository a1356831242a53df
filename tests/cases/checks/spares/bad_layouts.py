#!/usr/bin/env python3
"""Writes two bad copies of a level's layout for the spare check: one with a
spare group taken out, and one with a spare flop clocked from a clock gate."""

import argparse
import re
import sys
from pathlib import Path


def sections(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    nets = text.index("\nNETS ", end)
    return start, end, nets


def without_group(text, group):
    start, end, nets = sections(text)
    components = text[start:end]
    statement = re.compile(rf"^\s*- spare_{re.escape(group)}_[A-Za-z0-9]+ [^;]*;\n", re.M)
    removed = len(statement.findall(components))
    if not removed:
        sys.exit(f"no spare group {group}")
    components = statement.sub("", components)
    count = int(re.match(r"\nCOMPONENTS (\d+) ;", components).group(1))
    components = re.sub(r"^\nCOMPONENTS \d+ ;", f"\nCOMPONENTS {count - removed} ;", components)
    connection = re.compile(rf"\(\s+spare_{re.escape(group)}_[A-Za-z0-9]+\s+\S+\s+\)\s*")
    text = text[:start] + components + text[end:nets] + connection.sub("", text[nets:])
    print(f"taken out: group {group}, {removed} cells")
    return text


def with_gated_flop(text, flop):
    start, end, nets = sections(text)
    gate = re.search(r"^\s*- (\S+) ICG\S+ ", text[start:end], re.M)
    if not gate:
        sys.exit("no clock gate in the layout")
    gate = gate.group(1)

    clock_pin = re.compile(rf"\(\s+{re.escape(flop)}\s+CLK\s+\)\s*")
    found = clock_pin.findall(text, nets)
    if len(found) != 1:
        sys.exit(f"expected one clock pin of {flop}, found {len(found)}")
    text = text[:nets] + clock_pin.sub("", text[nets:])

    output = re.compile(rf"(\(\s+{re.escape(gate)}\s+GCLK\s+\))")
    if len(output.findall(text, nets)) != 1:
        sys.exit(f"no single net on {gate} GCLK")
    text = text[:nets] + output.sub(rf"\1 ( {flop} CLK )", text[nets:])
    print(f"moved: {flop} CLK onto the output of clock gate {gate}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--group", required=True)
    parser.add_argument("--corner", nargs="+", default=[],
                        help="groups taken out together, so that their corner is out of reach")
    parser.add_argument("--flop", required=True)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    text = arguments.layout.read_text()
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "missing_group.def").write_text(without_group(text, arguments.group))
    (arguments.out / "gated_flop.def").write_text(with_gated_flop(text, arguments.flop))
    if arguments.corner:
        corner = text
        for group in arguments.corner:
            corner = without_group(corner, group)
        (arguments.out / "missing_corner.def").write_text(corner)


if __name__ == "__main__":
    main()
