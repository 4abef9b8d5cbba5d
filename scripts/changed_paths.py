#!/usr/bin/env python3
"""Worst setup slack at SS and hold slack at FF of the endpoints that the late changes touch, in two or three sign-off runs."""
import re
import sys

GROUPS = [
    ("fetch ready register", r"^u_request_stage/fetch_req_ready\$"),
    ("back-end ready register", r"^u_backend/be_ready\$"),
    ("update queue valid registers", r"^u_update_queue/valid\["),
    ("SRAM address and enable pins", r"/u_macro/(addr_in|ce_in|we_in)"),
    ("read-cycle registers", None),
    ("expander mask stage", r"^u_footprint/u_expander/mask_"),
    ("expander queue registers", r"^u_footprint/u_expander/queue_"),
    ("prefetch port registers", r"^u_footprint/u_expander/l1i_pf"),
    ("epoch registers", r"^u_footprint/u_expander/(compare_|mask_|queue_)?epoch_q"),
]
READ_START = re.compile(r"/u_macro/rd_out")


def spare_registers(path):
    # Spare flops of a metal-only change by the register each implements.
    names = {}
    with open(path) as used:
        for line in used:
            words = line.split()
            if len(words) == 6 and words[1] == "sdfh":
                names[words[2]] = words[0]
    if not names:
        sys.exit(f"{path}: no spare flop")
    return names


def worst(run, corner, check, renamed=None):
    found = {}
    path = f"{run}/timing/func/{corner}/sta.tsv"
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7 or fields[0] != "slack" or fields[2] != check:
                continue
            slack_ps = float(fields[4]) * 1000.0
            end, start = fields[5], fields[6]
            if renamed:
                cell, _, pin = end.rpartition("/")
                end = f"{renamed[cell]}/{pin}" if cell in renamed else end
            for name, pattern in GROUPS:
                if pattern is None:
                    hit = bool(READ_START.search(start)) and check == "setup"
                else:
                    hit = bool(re.search(pattern, end))
                if hit and (name not in found or slack_ps < found[name][0]):
                    found[name] = (slack_ps, end)
    if not found:
        sys.exit(f"{path}: no endpoint of the changed paths found")
    return found


def cell(found, name):
    return f"{found[name][0]:8.1f}" if name in found else "       -"


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: changed_paths.py BASE_RUN ECO_RUN [METAL_RUN SPARES_USED]")
    runs = sys.argv[1:3] + sys.argv[3:4]
    renamed = {sys.argv[3]: spare_registers(sys.argv[4])} if len(sys.argv) == 5 else {}
    titles = ["base", "ECO", "metal"][:len(runs)]
    tables = {(run, check): worst(run, corner, check, renamed.get(run))
              for run in runs for corner, check in (("SS", "setup"), ("FF", "hold"))}
    width = 9 * len(runs)
    print(f"{'endpoints':32s} {'setup SS':>{width}s} {'hold FF':>{width}s}   worst endpoint of the last run")
    print(f"{'':32s} " + "".join(f"{title:>9s}" for title in titles) + " " + "".join(f"{title:>9s}" for title in titles))
    last = runs[-1]
    for name, _ in GROUPS:
        row = "".join(f" {cell(tables[(run, 'setup')], name)}" for run in runs)
        row += " " + "".join(f" {cell(tables[(run, 'hold')], name)}" for run in runs)
        ends = tables[(last, "setup")]
        print(f"{name:32s}{row}   {ends[name][1] if name in ends else '-'}")


if __name__ == "__main__":
    main()
