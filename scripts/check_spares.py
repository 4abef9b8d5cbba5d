#!/usr/bin/env python3
import math
import os
import re

import numpy

from check_common import CannotRun, case_lines, environment, main, need_file, report

NAME = "check-spares"
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}


# PLACEMENT RECORD
def read_record(path):
    spares = {}
    with open(need_file(path)) as record:
        for number, line in enumerate(record, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise CannotRun(f"{path}:{number}: unparsed line")
            group, name, master, x, y, orient = fields
            if orient not in DEF_ORIENT:
                raise CannotRun(f"{path}:{number}: unknown orientation {orient}")
            spares[name] = (group, master, round(float(x) * 1000), round(float(y) * 1000), DEF_ORIENT[orient])
    if not spares:
        raise CannotRun(f"no spare in {path}")
    return spares


# LAYOUT
def read_def(path):
    units = None
    rows = []
    components = {}
    with open(need_file(path)) as layout:
        text = layout.read()
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not found:
        raise CannotRun(f"no UNITS line in {path}")
    units = int(found.group(1))
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, lines, step, _ = map(int, found.groups())
        if lines != 1:
            raise CannotRun(f"row of {lines} lines in {path}")
        rows.append((x, y, count, step))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section or not rows:
        raise CannotRun(f"no COMPONENTS section or no rows in {path}")
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise CannotRun(f"unparsed component in {path}: {' '.join(words[:4])}")
        name = words[1].replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[name] = (words[2], place.group(1) if place else "UNPLACED",
                            int(place.group(2)) if place else None, int(place.group(3)) if place else None,
                            place.group(4) if place else None)
    if len(components) != int(section.group(1)):
        raise CannotRun(f"{len(components)} components read of {section.group(1)} in {path}")
    return units, rows, components


# REACH
# The largest distance from the centre of any row site to the centre of the
# nearest group.
def reach(units, rows, centres, site_height):
    worst = 0.0
    where = None
    points = numpy.array(centres, dtype=float)
    for x, y, count, step in rows:
        sites = x + step * (numpy.arange(count) + 0.5)
        middle = y + site_height / 2
        distance = numpy.full(count, numpy.inf)
        for cx, cy in points:
            distance = numpy.minimum(distance, numpy.hypot(sites - cx, middle - cy))
        index = int(numpy.argmax(distance))
        if distance[index] > worst:
            worst = float(distance[index])
            where = (sites[index] / units, middle / units)
    return worst / units, where


# A bad input moves a component by some um in x or gives it another master.
def apply_case(components, case):
    for words in case_lines(case) if case else []:
        if len(words) != 3 or words[0] not in ("move", "resize") or words[1] not in components:
            raise CannotRun(f"unknown case line: {' '.join(words)}")
        master, status, x, y, orient = components[words[1]]
        if words[0] == "move":
            components[words[1]] = (master, status, x + round(float(words[2]) * 1000), y, orient)
        else:
            components[words[1]] = (words[2], status, x, y, orient)


def body():
    record = read_record(environment("SPARES_RECORD"))
    units, rows, components = read_def(environment("CHECK_DEF"))
    apply_case(components, os.environ.get("CHECK_CASE", ""))
    if units != 1000:
        raise CannotRun(f"DEF units {units}, the record is in um at 1000")

    faults = []
    groups = {}
    for name, (group, master, x, y, orient) in sorted(record.items()):
        if name not in components:
            faults.append(f"{name} is gone")
            continue
        built_master, status, built_x, built_y, built_orient = components[name]
        if built_master != master:
            faults.append(f"{name} is {built_master}, placed as {master}")
        if (built_x, built_y, built_orient) != (x, y, orient):
            faults.append(f"{name} at ({built_x / 1000:.3f}, {built_y / 1000:.3f}) {built_orient}, "
                          f"placed at ({x / 1000:.3f}, {y / 1000:.3f}) {orient}")
        if status != "FIXED":
            faults.append(f"{name} is {status}")
        groups.setdefault(group, []).append((x, y))
    unrecorded = sorted(name for name in components if name.startswith("spare_g") and name not in record)
    if unrecorded:
        faults.append(f"{len(unrecorded)} spares not in the record ({', '.join(unrecorded[:3])})")

    site_height = int(float(os.environ.get("SPARE_ROW_HEIGHT", "0.27")) * units)
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells) + site_height)
               for cells in groups.values()]
    distance, where = reach(units, rows, centres, site_height)
    limit = float(environment("SPARE_REACH_MAX"))
    if distance > limit:
        faults.append(f"a site at ({where[0]:.1f}, {where[1]:.1f}) is {distance:.1f} um from the nearest group")

    for fault in faults[:10]:
        print(f"{NAME}: {fault}")
    figure = (f"{len(record)} spares in {len(groups)} groups at their recorded master and place, "
              f"farthest site {distance:.1f} um from a group (limit {limit:g} um)")
    if faults:
        figure = f"{len(faults)} faults in {len(record)} spares; farthest site {distance:.1f} um"
    return report(NAME, not faults, figure)


if __name__ == "__main__":
    main(NAME, body)
