#!/usr/bin/env python3
"""Writes the [frozen] except list of the ECO configuration from the late-change stage's record."""
import re
import sys

record, configuration = sys.argv[1], sys.argv[2]

# Sign-off names cells with '.' between levels and without escapes.
def signoff_name(name):
    return name.replace("\\", "").replace("/", ".")

groups = {"removed": [], "moved": [], "flop": []}
with open(record) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        kind, name = words[0], signoff_name(words[1])
        if kind in ("removed", "moved"):
            groups[kind].append(name)
        elif kind == "added" and words[2].startswith("SDFH"):
            groups["flop"].append(name)

lines = ["except = ["]
labels = {
    "flop": "new flops of the change on existing clock leaves",
    "removed": "base cells that the patches remove",
    "moved": "base cells that sizing after the change moved",
}
for kind in ("flop", "removed", "moved"):
    lines.append(f"    # {labels[kind]} ({len(groups[kind])})")
    lines.extend(f'    "{name}",' for name in sorted(groups[kind]))
lines.append("]")
block = "\n".join(lines)

text = open(configuration).read()
pattern = re.compile(r"^except = \[(?:\]$|.*?^\])", re.M | re.S)
if not pattern.search(text):
    sys.exit(f"{configuration}: no except list to replace")
with open(configuration, "w") as handle:
    handle.write(pattern.sub(lambda _: block, text, count=1))
print(f"{configuration}: {sum(len(names) for names in groups.values())} names under except")
