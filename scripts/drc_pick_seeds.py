#!/usr/bin/env python3
"""Picks further DRC draws from screened ones.

A screened draw is a sign-off DRC run stopped once its window clips were
written and before the deck ran: it shows which windows a seed draws and
checks nothing. Starting from the windows of the draws already run, this adds
in turn the screened seed whose new windows hold the most signal wire that
no draw has reached, until the wire never drawn is at most --target percent
or no screened seed adds any. The picked seeds must then be run in full.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_coverage  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--run", nargs="+", default=[], metavar="DRAW",
                        help="folders of draws already run (drc/window*.gds)")
    parser.add_argument("--screened", nargs="+", required=True, metavar="DRAW",
                        help="folders of screened draws, named ..._seedN")
    parser.add_argument("--target", type=float, default=1.5, metavar="PERCENT")
    arguments = parser.parse_args()

    layout = drc_coverage.read_def(arguments.def_file)
    grid, units, wire = layout["grid"], layout["units"], layout["wire"]
    cells = layout["cells"]
    every = grid.every()

    drawn = set()
    for folder in arguments.run:
        drawn |= drc_coverage.read_draw(folder, grid, units)[0]
    screened = {}
    for folder in arguments.screened:
        seed = os.path.basename(os.path.normpath(folder)).rpartition("seed")[2]
        if not seed.isdigit():
            drc_coverage.fail(f"{folder}: no seed number at the end of the name")
        screened[int(seed)] = drc_coverage.read_draw(folder, grid, units)[0]

    def line(label):
        never = every - drawn
        return (f"{label}: {len(drawn)} windows drawn, never drawn {drc_coverage.share(wire, never):.2f}% "
                f"of the wire and {drc_coverage.share(cells, never):.2f}% of the cells")

    print(line(f"{len(arguments.run)} draws run"))
    picked = []
    while drc_coverage.share(wire, every - drawn) > arguments.target:
        gains = {seed: sum(wire.get(window, 0) for window in windows - drawn) for seed, windows in screened.items()}
        if not gains or max(gains.values()) <= 0:
            print("no screened seed adds wire")
            break
        seed = max(sorted(gains), key=lambda seed: gains[seed])
        drawn |= screened.pop(seed)
        picked.append(seed)
        print(line(f"+ seed {seed}"))
    print("picked: " + " ".join(str(seed) for seed in picked))


if __name__ == "__main__":
    main()
