#!/usr/bin/env python3
"""Lists the DRC windows that a metal-only change touches and the draws that checked them.

A window is touched when a wire of a touched net or a used spare cell lies in
it. Each touched window must be drawn by a passing sign-off draw of the
changed layout. With --screened, the screened seeds that draw the touched
windows left over are picked in turn.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_coverage  # noqa: E402

touched_nets = set()
touched_windows = {}


class TouchedNets(drc_coverage.Nets):
    def line(self, tokens, text, where):
        name = tokens[1].replace("\\", "") if self.net is None and tokens[0] == "-" and len(tokens) > 1 else None
        super().line(tokens, text, where)
        if name is not None and self.net is not None:
            self.net["name"] = name
        elif name is not None:
            self.record(name, [])

    def close(self):
        net = self.net
        if net.get("name") in touched_nets:
            self.record(net["name"], net["paths"])
        super().close()

    def record(self, name, paths):
        if name not in touched_nets:
            return
        for layer, segments, _ in paths:
            for start, end in segments:
                for window, _ in self.grid.split(*start, *end):
                    touched_windows.setdefault(window, set()).add(f"net {name}")
                for point in (start, end):
                    touched_windows.setdefault(self.grid.window(*point), set()).add(f"net {name}")


def read_list(path):
    names = set()
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line and not line.startswith("#"):
                names.add(line.replace("\\", ""))
    if not names:
        drc_coverage.fail(f"{path}: no touched net")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("touched", help="nets drawn again, one a line")
    parser.add_argument("spares", help="spares_used.txt of the metal stage")
    parser.add_argument("draws", nargs="*", metavar="DRAW", help="sign-off folders of passing draws")
    parser.add_argument("--screened", nargs="+", default=[], metavar="DRAW",
                        help="folders of screened draws, named ..._seedN, to pick seeds from")
    parser.add_argument("--stand-in", metavar="REPORT",
                        help="printout of a passing stand-in run (scripts/drc_undrawn.py) on windows no draw reaches")
    arguments = parser.parse_args()

    touched_nets.update(read_list(arguments.touched))
    drc_coverage.Nets = TouchedNets
    layout = drc_coverage.read_def(arguments.def_file)
    grid, units = layout["grid"], layout["units"]
    reached = {name.split(" ", 1)[1] for names in touched_windows.values() for name in names}
    unread = touched_nets - reached
    if unread:
        drc_coverage.fail(f"{len(unread)} touched nets have no wire in {arguments.def_file}: {sorted(unread)[:3]}")

    spares = 0
    with open(arguments.spares) as source:
        for line in source:
            words = line.split()
            if len(words) == 6 and words[3] != "x":
                window = grid.window(float(words[3]) * units, float(words[4]) * units)
                touched_windows.setdefault(window, set()).add(f"spare {words[2]}")
                spares += 1
    if not spares:
        drc_coverage.fail(f"{arguments.spares}: no used spare")

    def_sha = drc_coverage.hashlib.sha256(open(arguments.def_file, "rb").read()).hexdigest()
    drawn_by = {}
    for folder in arguments.draws:
        drc_coverage.check_report(folder, def_sha)
        for window in drc_coverage.read_draw(folder, grid, units)[0]:
            drawn_by.setdefault(window, []).append(os.path.basename(os.path.normpath(folder)))

    # A stand-in counts only when it passed as a whole.
    if arguments.stand_in:
        with open(arguments.stand_in) as source:
            text = source.read()
        if not re.search(r"^drc_undrawn: PASS", text, re.M):
            drc_coverage.fail(f"{arguments.stand_in}: the stand-in did not pass")
        for column, row, group in re.findall(r"^window (\d+)/(\d+) \(group (\d+)\): \d+ markers", text, re.M):
            drawn_by.setdefault((int(column), int(row)), []).append(f"stand-in-{group}")

    print(f"{len(touched_windows)} windows touched by {len(touched_nets)} nets and {spares} used spares; "
          f"{len(arguments.draws)} draws read")
    print(f"{'window':8s} {'draws':30s} touched by")
    left = set()
    for window in sorted(touched_windows):
        draws = drawn_by.get(window, [])
        if not draws:
            left.add(window)
        names = sorted(touched_windows[window])
        shown = ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
        print(f"{drc_coverage.label(window):8s} {(' '.join(draws[:3]) or 'none'):30s} {shown}")

    if arguments.screened:
        screened = {}
        for folder in arguments.screened:
            seed = os.path.basename(os.path.normpath(folder)).rpartition("seed")[2]
            if not seed.isdigit():
                drc_coverage.fail(f"{folder}: no seed number at the end of the name")
            screened[int(seed)] = drc_coverage.read_draw(folder, grid, units)[0]
        remaining = set(left)
        picked = []
        while remaining:
            seed = max(sorted(screened), key=lambda seed: len(screened[seed] & remaining), default=None)
            if seed is None or not screened[seed] & remaining:
                break
            remaining -= screened.pop(seed)
            picked.append(seed)
        print(f"picked: {' '.join(str(seed) for seed in picked)}; "
              f"{len(remaining)} touched windows drawn by no screened seed "
              f"({', '.join(drc_coverage.label(window) for window in sorted(remaining)) or 'none'})")

    if left:
        print(f"FAIL drc-touched {len(left)} of {len(touched_windows)} touched windows drawn by no listed draw: "
              + ", ".join(drc_coverage.label(window) for window in sorted(left)))
        return 1
    print(f"PASS drc-touched every one of {len(touched_windows)} touched windows drawn by a listed draw or checked by the stand-in")
    return 0


if __name__ == "__main__":
    sys.exit(main())
