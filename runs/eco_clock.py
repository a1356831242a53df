#!/usr/bin/env python3
"""Compare the clock latency of every register before and after the ECO.

Reads two files of runs/eco_clock.tcl (name, leaf net, latency in ps).
"""
import statistics
import sys


def load(path):
    latency = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected name, net and latency")
            latency[fields[0]] = (fields[1], float(fields[2]))
    if not latency:
        sys.exit(f"{path}: no registers")
    return latency


def span(values):
    values = list(values)
    return f"{min(values):.1f} {statistics.mean(values):.1f} {max(values):.1f}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_clock.py FROZEN CHANGED")
    frozen = load(sys.argv[1])
    changed = load(sys.argv[2])
    kept = [name for name in frozen if name in changed]
    added = [name for name in changed if name not in frozen]
    shifts = sorted((changed[name][1] - frozen[name][1], name) for name in kept)

    print(f"frozen registers {len(frozen)}: min mean max {span(v for _, v in frozen.values())}")
    print(f"changed registers {len(changed)}: min mean max {span(v for _, v in changed.values())}")
    print(f"kept registers {len(kept)}: shift min mean max {span(s for s, _ in shifts)}")
    print(f"new registers {len(added)}: min mean max {span(changed[name][1] for name in added)}")
    groups = {}
    for name in added:
        group = name.split("[")[0] if name.startswith("u_param_rx") else "mask_active"
        groups.setdefault(group, []).append(changed[name][1])
    for group, values in sorted(groups.items()):
        print(f"  {group} {len(values)}: min mean max {span(values)}")
    nets = {}
    for shift, name in shifts:
        if shift > 1.0:
            nets.setdefault(changed[name][0], []).append(shift)
    print(f"kept registers later by more than 1 ps: {sum(len(v) for v in nets.values())} on {len(nets)} leaves")
    for net, values in sorted(nets.items(), key=lambda item: -max(item[1]))[:6]:
        print(f"  {net}: {len(values)} registers, up to {max(values):.1f} ps")
    for shift, name in shifts[-3:]:
        print(f"  latest shift {shift:+.1f} {name}")


if __name__ == "__main__":
    main()
