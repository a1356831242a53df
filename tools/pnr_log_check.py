import re
import sys

# Warnings of the place-and-route tool that mean a constraint matched
# nothing or did nothing.
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found\.|does nothing)")

failures = []
for path in sys.argv[1:]:
    with open(path, errors="replace") as log:
        for line in log:
            if UNMATCHED.search(line):
                failures.append(f"{path}: {line.strip()}")

for failure in failures:
    print(failure)
if failures:
    print(f"{len(failures)} constraint(s) matched nothing")
    sys.exit(1)
