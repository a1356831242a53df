"""Rewrites a stamp file only when the content of its inputs changes.

Make compares the stamp's date, so a stage runs again only when the hash of
its inputs moves, however often their dates change.
"""
import hashlib
import os
import sys

stamp, *arguments = sys.argv[1:]
inputs = []
for argument in arguments:
    if argument.startswith("@"):
        with open(argument[1:]) as listing:
            inputs += [argument[1:]] + listing.read().split()
    else:
        inputs.append(argument)
digest = hashlib.sha256()
for item in inputs:
    digest.update(item.encode() + b"\0")
    if os.path.isfile(item):
        with open(item, "rb") as source:
            digest.update(source.read())
    elif not item.startswith("="):
        sys.exit(f"stamp: missing input {item}")
text = digest.hexdigest() + "\n"

if not os.path.exists(stamp) or open(stamp).read() != text:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as out:
        out.write(text)
