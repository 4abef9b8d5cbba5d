#!/usr/bin/env python3
import argparse
import glob
import math
import hashlib
import json
import os
import re
import sys

import pya

# Sign-off draws windows of about 10 um: the die is cut into as many columns
# and rows as it holds 10 um steps, rounded up (20 x 13 on 194.40 x 129.60 um).
WINDOW_UM = 10.0
SIGNAL_LAYERS = {f"M{number}" for number in range(1, 8)}
ROUTING_LAYER = re.compile(r"M[1-9]$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
VIA_NAME = re.compile(r"[A-Za-z_]\w*$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP",
                "ORIGINAL", "FIXEDBUMP", "FREQUENCY", "XTALK", "PROPERTY", "SYNTHESIZED"}

# Via cuts V1 to V7 of the ASAP7 layer map. A clip holds every via that
# touches its window grown by 0.6 um, but cell shapes come whole with each
# cell that touches it and reach several um further, so only the cuts are
# used to place a clip.
CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75)
SMALL_UM = 2.0
REACH_UM = 1.5


def fail(message):
    sys.exit(f"drc_coverage: {message}")


def label(window):
    return f"{window[0]}/{window[1]}"


# WINDOW GRID
class Grid:
    def __init__(self, left, bottom, right, top, units):
        self.left, self.bottom = left, bottom
        self.width, self.height = right - left, top - bottom
        self.columns = math.ceil(self.width / units / WINDOW_UM - 1e-9)
        self.rows = math.ceil(self.height / units / WINDOW_UM - 1e-9)

    def every(self):
        return {(column, row) for column in range(self.columns) for row in range(self.rows)}

    def window(self, x, y):
        column = int((x - self.left) * self.columns // self.width)
        row = int((y - self.bottom) * self.rows // self.height)
        return min(max(column, 0), self.columns - 1), min(max(row, 0), self.rows - 1)

    def inside(self, x, y):
        return 0 <= x - self.left <= self.width and 0 <= y - self.bottom <= self.height

    def split(self, x1, y1, x2, y2):
        length = ((x2 - x1) ** 2 + (y2 - y1) ** 2) ** 0.5
        if length == 0:
            return

        # window edges crossed, as fractions of the segment
        cuts = {0.0, 1.0}
        for start, end, origin, size, count in ((x1, x2, self.left, self.width, self.columns),
                                                 (y1, y2, self.bottom, self.height, self.rows)):
            if start == end:
                continue
            low, high = sorted(((start - origin) * count, (end - origin) * count))
            edge = -(-low // size) * size
            while edge <= high:
                cuts.add((edge / count + origin - start) / (end - start))
                edge += size

        cuts = sorted(cut for cut in cuts if 0.0 <= cut <= 1.0)
        for low, high in zip(cuts, cuts[1:]):
            middle = (low + high) / 2
            yield self.window(x1 + (x2 - x1) * middle, y1 + (y2 - y1) * middle), (high - low) * length


# ROUTING
def parse_point(tokens, index, previous, where):
    if ")" not in tokens[index:]:
        fail(f"{where}: point not closed")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        fail(f"{where}: point ( {' '.join(values)} ) has {len(values)} values")
    point = []
    for axis, value in enumerate(values):
        if value == "*" and axis < 2 and previous is not None:
            point.append(previous[axis])
            continue
        try:
            number = int(value)
        except ValueError:
            fail(f"{where}: cannot read '{value}' in point ( {' '.join(values)} )")
        if axis < 2:
            point.append(number)
    return tuple(point), close + 1


def parse_path(tokens, where):
    if not ROUTING_LAYER.match(tokens[0]):
        fail(f"{where}: '{tokens[0]}' is no routing layer")
    layer, index = tokens[0], 1
    segments = []
    previous = None
    after_via = False
    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK") and index + 1 < len(tokens):
            index += 2
        elif token == "(":
            # The layer beyond a via is in the via's definition, which is
            # not read here, so such a path is refused instead of guessed.
            if after_via:
                fail(f"{where}: wire continues past a via")
            point, index = parse_point(tokens, index, previous, where)
            if previous is not None:
                segments.append((previous, point))
            previous = point
        elif token == "RECT" and previous is not None:
            box = tokens[index + 1:index + 7]
            if len(box) != 6 or box[0] != "(" or box[5] != ")" \
                    or not all(value.lstrip("-").isdigit() for value in box[1:5]):
                fail(f"{where}: cannot read RECT {' '.join(box)}")
            index += 7
        elif VIA_NAME.match(token) and previous is not None:
            after_via = True
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
        else:
            fail(f"{where}: cannot read '{token}' in the routing")
    if previous is None:
        fail(f"{where}: path without a point")
    return layer, segments


class Nets:
    def __init__(self, grid):
        self.grid = grid
        self.wire = {}
        self.other_layers = {}
        self.signal = self.supply = 0
        self.net = None

    def line(self, tokens, text, where):
        if self.net is None:
            if tokens[0] != "-" or len(tokens) < 2:
                fail(f"{where}: expected a net, found: {text}")
            self.net = {"use": "SIGNAL", "routing": False, "paths": []}
            done = self.keywords(tokens[2:], where)
        elif tokens[0] == "NEW":
            if not self.net["routing"]:
                fail(f"{where}: NEW outside a routing statement: {text}")
            done = self.paths(tokens, where)
        elif self.net["routing"] and tokens[0] not in ("+", ";"):
            fail(f"{where}: cannot parse routing line: {text}")
        else:
            done = self.keywords(tokens, where)
        if done:
            self.close()

    def keywords(self, tokens, where):
        index = 0
        while index < len(tokens):
            if tokens[index] == ";":
                return True
            if tokens[index] != "+":
                index += 1
                continue
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword in ROUTING_KEYWORDS:
                self.net["routing"] = True
                return self.paths(tokens[index + 2:], where)
            if keyword not in NET_KEYWORDS:
                fail(f"{where}: cannot read net keyword '+ {keyword}'")
            if keyword == "USE":
                self.net["use"] = tokens[index + 2]
            index += 2
        return False

    def paths(self, tokens, where):
        end = tokens.index(";") if ";" in tokens else len(tokens)
        path = []
        for token in tokens[:end] + ["NEW"]:
            if token != "NEW":
                path.append(token)
            elif path:
                self.net["paths"].append((*parse_path(path, where), where))
                path = []
        return end < len(tokens)

    def close(self):
        net, self.net = self.net, None
        if net["use"] in ("POWER", "GROUND"):
            self.supply += 1
            return
        self.signal += 1
        for layer, segments, where in net["paths"]:
            for start, end in segments:
                if not (self.grid.inside(*start) and self.grid.inside(*end)):
                    fail(f"{where}: segment {start} to {end} leaves the die")
                if layer in SIGNAL_LAYERS:
                    for window, length in self.grid.split(*start, *end):
                        self.wire[window] = self.wire.get(window, 0.0) + length
                else:
                    length = abs(end[0] - start[0]) + abs(end[1] - start[1])
                    self.other_layers[layer] = self.other_layers.get(layer, 0.0) + length


# DEF READING
def read_def(path):
    units = grid = nets = None
    cells = {}
    left_out = {"macros": 0, "filler cells": 0, "tap cells": 0}
    section = None
    statement = []

    with open(path) as lines:
        for number, text in enumerate(lines, 1):
            where = f"{path}:{number}"
            tokens = text.replace(";", " ; ").split()
            if not tokens:
                continue

            if section is None:
                if tokens[0] == "UNITS":
                    if tokens[1:3] != ["DISTANCE", "MICRONS"] or not tokens[3:4] or not tokens[3].isdigit():
                        fail(f"{where}: cannot read the UNITS line")
                    units = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    values = [int(token) for token in tokens if token.lstrip("-").isdigit()]
                    if len(values) < 4 or len(values) % 2:
                        fail(f"{where}: cannot read DIEAREA")
                    if units is None:
                        fail(f"{where}: no UNITS line before DIEAREA")
                    grid = Grid(min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]), units)
                    nets = Nets(grid)
                elif tokens[0] in ("COMPONENTS", "NETS"):
                    if units is None or grid is None:
                        fail(f"{where}: no UNITS or DIEAREA line before {tokens[0]}")
                    section = tokens[0]
                continue

            if tokens[0] == "END" and tokens[1:2] == [section]:
                if statement or nets.net is not None:
                    fail(f"{where}: the last statement of {section} has no closing ';'")
                section = None
                continue

            if section == "NETS":
                nets.line(tokens, text.strip(), where)
                continue

            # COMPONENTS
            statement += tokens
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-" or len(words) < 4:
                fail(f"{where}: cannot read the component: {' '.join(words)}")
            master = words[2]
            placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
            if not placed:
                continue
            if master.startswith("FILLER"):
                left_out["filler cells"] += 1
            elif master.startswith("TAPCELL"):
                left_out["tap cells"] += 1
            elif not STANDARD_CELL.search(master):
                left_out["macros"] += 1
            else:
                at = placed[0]
                point = words[at + 1:at + 5]
                if len(point) != 4 or point[0] != "(" or point[3] != ")" \
                        or not all(value.lstrip("-").isdigit() for value in point[1:3]):
                    fail(f"{where}: cannot read the placement of {words[1]}")
                window = grid.window(int(point[1]), int(point[2]))
                cells[window] = cells.get(window, 0) + 1

    if section is not None:
        fail(f"{path}: {section} has no END")
    if nets is None or not nets.wire:
        fail(f"{path}: no routed signal wire in NETS")
    if not cells:
        fail(f"{path}: no placed standard cells in COMPONENTS")
    return {
        "units": units,
        "grid": grid,
        "wire": {window: length / units for window, length in nets.wire.items()},
        "other_layers": {layer: length / units for layer, length in nets.other_layers.items()},
        "nets": nets.signal,
        "supply_nets": nets.supply,
        "cells": cells,
        "left_out": left_out,
    }


# DRAW REPORT
# A draw counts only where its sign-off report shows the DRC check passed
# with no violation, on the layout whose DEF is counted here.
def check_report(folder, def_sha):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{folder}: no sign-off report (report.json)")
    try:
        with open(path) as text:
            report = json.load(text)
        drc = report["checks"]["drc"]
        status = drc["status"]
        violations = drc["figures"]["drc_violations"]["value"]
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: cannot read the DRC check ({error.__class__.__name__}: {error})")
    if status != "pass" or violations != 0:
        fail(f"{path}: the DRC check is '{status}' with {violations} violations")
    drawn_on = [name for name, sha in inputs.items() if name.endswith(".def")]
    if len(drawn_on) != 1:
        fail(f"{path}: {len(drawn_on)} DEF inputs, not one")
    if inputs[drawn_on[0]] != def_sha:
        fail(f"{path}: drawn on a DEF with sha256 {inputs[drawn_on[0]][:12]}..., not the one counted "
             f"({def_sha[:12]}...)")


# CLIP PLACEMENT
def read_draw(folder, grid, units):
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        fail(f"{folder}: no window clips (drc/window*.gds)")

    options = pya.LoadLayoutOptions()
    layer_map = pya.LayerMap()
    for layer in CUT_LAYERS:
        layer_map.map(pya.LayerInfo(layer, 0), layer)
    options.layer_map = layer_map
    options.create_other_layers = False

    width, height = grid.width / units / grid.columns, grid.height / units / grid.rows
    left, bottom = grid.left / units, grid.bottom / units
    boxes = {(column, row): pya.DBox(left + column * width, bottom + row * height,
                                     left + (column + 1) * width, bottom + (row + 1) * height)
             for column in range(grid.columns) for row in range(grid.rows)}

    windows = {}
    reach = 0.0
    for clip in clips:
        layout = pya.Layout()
        layout.read(clip, options)
        extent = pya.DBox()
        for top in layout.top_cells():
            for layer in layout.layer_indexes():
                shapes = top.begin_shapes_rec(layer)
                while not shapes.at_end():
                    box = shapes.shape().dbbox().transformed(shapes.dtrans())
                    if box.width() < SMALL_UM and box.height() < SMALL_UM:
                        extent += box
                    shapes.next()
        if extent.empty():
            fail(f"{clip}: no via cuts to place the clip by")

        fits = [window for window, box in boxes.items() if extent.inside(box.enlarged(REACH_UM, REACH_UM))]
        if len(fits) != 1:
            found = ", ".join(label(window) for window in fits) or "none"
            fail(f"{clip}: via cuts span {extent}, which fits {len(fits)} windows ({found}), not exactly one")
        window = fits[0]
        if window in windows:
            fail(f"{folder}: {os.path.basename(windows[window])} and {os.path.basename(clip)} "
                 f"both fall into window {label(window)}")
        windows[window] = clip
        box = boxes[window]
        reach = max(reach, box.left - extent.left, box.bottom - extent.bottom,
                    extent.right - box.right, extent.top - box.top)
    return set(windows), reach


# REPORT
def share(values, windows):
    return 100.0 * sum(values.get(window, 0) for window in windows) / sum(values.values())


def main():
    parser = argparse.ArgumentParser(description="Share of a layout in windows that no DRC draw covered.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("draws", metavar="DRAW", nargs="+",
                        help="sign-off output folder holding report.json and drc/window*.gds")
    parser.add_argument("--max-never-wire", type=float, metavar="PERCENT",
                        help="fail when the windows never drawn hold more than this share of the signal wire")
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file)
    grid, units, wire, cells = layout["grid"], layout["units"], layout["wire"], layout["cells"]
    every = grid.every()

    print(f"{arguments.def_file}: {units} DEF units per um, die {grid.width / units:.2f} x {grid.height / units:.2f} um, "
          f"{grid.columns} x {grid.rows} windows of {grid.width / units / grid.columns:.3f} x {grid.height / units / grid.rows:.3f} um")
    print(f"signal wire: {sum(wire.values()):,.1f} um of routed segments on M1 to M7 in {layout['nets']:,} nets of NETS; "
          f"left out: {layout['supply_nets']} supply nets of NETS, all of SPECIALNETS, vias and patches")
    for layer, length in sorted(layout["other_layers"].items()):
        print(f"  not counted: {length:,.1f} um of signal wire on {layer}")
    left_out = ", ".join(f"{count:,} {kind}" for kind, count in layout["left_out"].items())
    print(f"standard cells: {sum(cells.values()):,} placed cells of COMPONENTS, each in the window of its "
          f"placement point; left out: {left_out}")
    print()

    with open(arguments.def_file, "rb") as data:
        def_sha = hashlib.sha256(data.read()).hexdigest()
    for folder in arguments.draws:
        check_report(folder, def_sha)
    print(f"{len(arguments.draws)} sign-off reports: DRC passed with 0 violations, drawn on this DEF "
          f"(sha256 {def_sha[:12]}...)")
    draws = [(folder, *read_draw(folder, grid, units)) for folder in arguments.draws]
    drawn = set()
    rows = []
    for folder, windows, reach in draws:
        new = windows - drawn
        drawn |= windows
        never = every - drawn
        rows.append((os.path.normpath(folder), len(new), len(drawn), share(wire, never), share(cells, never)))
        print(f"{folder}: {len(windows)} windows (column/row), {len(new)} new, "
              f"via cuts at most {reach:.3f} um past their window")
        listed = sorted(windows, key=lambda window: (window[1], window[0]))
        for start in range(0, len(listed), 13):
            print("   " + " ".join(f"{label(window):>5}" for window in listed[start:start + 13]))
    print()

    width = max(len(row[0]) for row in rows)
    print(f"{'draw':<{width}} {'new':>4} {'drawn':>6} {'wire never drawn':>17} {'cells never drawn':>18}")
    for folder, new, count, wire_share, cell_share in rows:
        print(f"{folder:<{width}} {new:>4} {count:>6} {wire_share:>16.2f}% {cell_share:>17.2f}%")
    print()

    never = every - drawn
    print(f"together: {len(arguments.draws)} draws, {len(drawn)} of {len(every)} windows drawn")
    print(f"never drawn: {len(never)} windows with {share(wire, never):.2f}% of the signal wire "
          f"({sum(wire.get(window, 0) for window in never):,.1f} um) and {share(cells, never):.2f}% "
          f"of the standard cells ({sum(cells.get(window, 0) for window in never):,})")
    heaviest = sorted(never, key=lambda window: -wire.get(window, 0))[:8]
    if heaviest:
        print("most wire never drawn: " + ", ".join(f"{label(window)} {wire.get(window, 0):,.0f} um"
                                                     for window in heaviest))
    if arguments.max_never_wire is not None:
        never_wire = share(wire, never)
        verdict = "PASS" if never_wire <= arguments.max_never_wire else "FAIL"
        print(f"drc_coverage: {verdict}, {never_wire:.2f}% of the signal wire never drawn, "
              f"at most {arguments.max_never_wire:g}%")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
