#!/usr/bin/env python3
"""Worst setup slack at SS and hold slack at FF of the endpoints that the late changes touch, in two sign-off runs."""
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


def worst(run, corner, check):
    found = {}
    path = f"{run}/timing/func/{corner}/sta.tsv"
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7 or fields[0] != "slack" or fields[2] != check:
                continue
            slack_ps = float(fields[4]) * 1000.0
            end, start = fields[5], fields[6]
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
    if len(sys.argv) != 3:
        sys.exit("usage: changed_paths.py BASE_RUN ECO_RUN")
    base, eco = sys.argv[1], sys.argv[2]
    tables = {(run, check): worst(run, corner, check)
              for run in (base, eco) for corner, check in (("SS", "setup"), ("FF", "hold"))}
    print(f"{'endpoints':32s} {'setup SS':>17s} {'hold FF':>17s}   worst ECO endpoint")
    print(f"{'':32s} {'base':>8s} {'ECO':>8s} {'base':>8s} {'ECO':>8s}")
    for name, _ in GROUPS:
        eco_setup = tables[(eco, "setup")]
        print(f"{name:32s} {cell(tables[(base, 'setup')], name)} {cell(eco_setup, name)} "
              f"{cell(tables[(base, 'hold')], name)} {cell(tables[(eco, 'hold')], name)}   "
              f"{eco_setup[name][1] if name in eco_setup else '-'}")


if __name__ == "__main__":
    main()
