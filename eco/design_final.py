#!/usr/bin/env python3
"""The final drop's design file, pointing into its patched copy (eco/design_final.py build/final/src)."""
import json
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
copy = os.path.relpath(os.path.abspath(sys.argv[1]), root)


def moved(path):
    if path.split("/")[0] in ("rtl", "tb"):
        return f"{copy}/{path}"
    return path


with open(os.path.join(root, "design.json")) as source:
    design = json.load(source)

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

# the bench's run list stays the base's, since the drop's own runs are extra benches
missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(os.path.join(root, path))]
if missing:
    sys.exit("missing in the copy: " + " ".join(missing))

with open(os.path.join(root, copy, "design.json"), "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
