"""Prints the logic functions of synthesized netlists by instance count,
drive strength and threshold voltage merged, from the synthesis cell reports."""
import collections
import re
import sys

counts = collections.Counter()
for path in sys.argv[1:]:
    with open(path) as report:
        for line in report:
            match = re.match(r"\s*(\d+)\s+[\d.]+\s+(\w+?)x\w*_ASAP7_75t_(R|L|SL)\s*$", line)
            if match:
                counts[match.group(2)] += int(match.group(1))
if not counts:
    sys.exit("no cell lines found")
total = sum(counts.values())
for function, count in counts.most_common():
    print(f"{function:10s} {count:7d} {100.0 * count / total:6.1f}%")
