#!/usr/bin/env python3
"""Prints the ten worst read-cycle endpoints of a sign-off run at the slow corner."""
import re
import sys

# The access cycle ends at the SRAM address and enable pins, and the read
# cycle at the registers that capture the compare and select of the read data.
ARRAY_PIN = re.compile(r"/u_macro/(addr_in|ce_in|we_in)")
READ_START = re.compile(r"/u_macro/rd_out")

run = sys.argv[1]
corner = sys.argv[2] if len(sys.argv) > 2 else "SS"
facts = f"{run}/timing/func/{corner}/sta.tsv"

rows = []
with open(facts) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 7 or fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
            continue
        slack_ps = float(fields[4]) * 1000.0
        end, start = fields[5], fields[6]
        if ARRAY_PIN.search(end):
            rows.append((slack_ps, "SRAM input", end, start))
        elif READ_START.search(start):
            rows.append((slack_ps, "read register", end, start))

if not rows:
    sys.exit(f"{facts}: no read-cycle endpoint found")

rows.sort()
print(f"{'slack ps':>9}  {'kind':<13}  endpoint  (from)")
for slack_ps, kind, end, start in rows[:10]:
    print(f"{slack_ps:9.1f}  {kind:<13}  {end}  ({start})")
for kind in ("SRAM input", "read register"):
    worst = min(row for row in rows if row[1] == kind)
    print(f"worst {kind}: {worst[0]:.1f} ps at {worst[2]}")
