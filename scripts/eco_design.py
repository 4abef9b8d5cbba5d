#!/usr/bin/env python3
"""Writes the design description of a patched copy, with its paths from the project root."""
import json
import sys

source, target = sys.argv[1], sys.argv[2]
with open(f"{source}/design.json") as handle:
    design = json.load(handle)

design["files"] = [f"{source}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{source}/{design['model']}"

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
