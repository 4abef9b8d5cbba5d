#!/usr/bin/env python3
"""Groups the worst path to each endpoint by its cause, from a path report of flow/report_paths.tcl."""
import re
import sys

MACROS = r"u_way\d_entry|u_way\d_footprint|u_cbtb_slot\d|u_return_buffer"

# First match wins, so the narrow causes come first.
CAUSES = [
    ("port input", lambda start, end: "/" not in start),
    ("port output", lambda start, end: "/" not in end),
    ("clock-gate enable", lambda start, end: re.search(r"u_cg_\w+/u_icg/", end)),
    ("read cycle", lambda start, end: re.match(rf"({MACROS})/u_macro/", start)),
    ("SRAM inputs", lambda start, end: re.match(rf"({MACROS})/u_macro/", end)),
    ("fill predecode sum", lambda start, end: start.startswith("u_refill/fill_predecode")),
    ("region filter compare", lambda start, end: "u_region_filter/" in start),
    ("other", lambda start, end: True),
]


def main(path, check="max"):
    found = {name: [] for name, _ in CAUSES}
    for line in open(path):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"{path}: unread line '{line.rstrip()}'")
        kind, corner, slack, start, end = words
        if kind != check:
            continue
        for name, test in CAUSES:
            if test(start, end):
                found[name].append((float(slack), start, end))
                break
    print(f"{'cause':24} {'worst (ps)':>10} {'missing':>8} {'endpoints':>9}  worst path")
    for name, paths in found.items():
        if not paths:
            print(f"{name:24} {'-':>10} {0:>8} {0:>9}")
            continue
        slack, start, end = min(paths)
        missing = sum(1 for path in paths if path[0] < 0)
        print(f"{name:24} {slack:>10.1f} {missing:>8} {len(paths):>9}  {start} -> {end}")


if __name__ == "__main__":
    main(*sys.argv[1:])
