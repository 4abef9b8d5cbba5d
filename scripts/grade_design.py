#!/usr/bin/env python3
"""Writes the design description of a speed grade: the base's, at the grade's clock period."""
import json
import sys

source, target, period_ns, settings = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
with open(source) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"{source}: expected one clock on port clk, found {len(clocks)}")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns
design["flow"]["config"] = settings

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
