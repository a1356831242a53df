"""Prints the RTL file list of a design description, one file a line."""
import json
import sys

with open(sys.argv[1]) as description:
    files = json.load(description)["files"]
if not files:
    sys.exit(f"{sys.argv[1]}: no files")
print("\n".join(files))
