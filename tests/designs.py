#!/usr/bin/env python3
"""Writes a design description of the patched copy whose paths lead into the
copy, so that sign-off reads the patched sources from the project's root."""

import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl/", "tb/", "tests/", "model/")


def moved(path, prefix):
    return f"{prefix}/{path}" if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design description inside the copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.source).read_text())
        for key in ("files", "inc"):
            design[key] = [moved(path, args.prefix) for path in design[key]]
        bench = design["bench"]
        for key in ("files", "inc", "data"):
            bench[key] = [moved(path, args.prefix) for path in bench.get(key, [])]
        design["model"] = moved(design["model"], args.prefix)
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"design description: {error}", file=sys.stderr)
        return 1

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
