#!/usr/bin/env python3
import os
import re

from check_common import CannotRun, case_lines, environment, main, need_file, report

NAME = "check-pins"


# PINS OF A LAYOUT
def signal_pins(path):
    text = open(need_file(path)).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise CannotRun(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise CannotRun(f"{path}: PINS says {section.group(1)} pins, {len(entries)} read")
    pins = {}
    for entry in entries:
        if "+ SPECIAL" in entry:
            continue
        found = re.fullmatch(r"- (\S+) \+ NET \S+ .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                             r"\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", " ".join(entry.split()))
        if not found:
            raise CannotRun(f"{path}: unread pin entry '{' '.join(entry.split())[:80]}'")
        name, layer = found.group(1), found.group(2)
        x1, y1, x2, y2, x, y = (int(value) for value in found.groups()[2:])
        pins[name] = (layer, (x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale)
    die_box = tuple(int(value) / scale for value in die.groups())
    return pins, die_box


def edge(box, die):
    layer, x1, y1, x2, y2 = box
    touching = [side for side, hit in (("west", x1 <= die[0]), ("east", x2 >= die[2]),
                                       ("south", y1 <= die[1]), ("north", y2 >= die[3])) if hit]
    return touching[0] if len(touching) == 1 else "none"


def order(pins, die):
    sides = {}
    for name, box in pins.items():
        along = (box[2] + box[4]) / 2 if edge(box, die) in ("west", "east") else (box[1] + box[3]) / 2
        sides.setdefault(edge(box, die), []).append((along, name))
    return {side: [name for _, name in sorted(names)] for side, names in sides.items()}


def body():
    layout = environment("LAYOUT")
    reference = environment("PIN_REFERENCE")
    pins, die = signal_pins(layout)
    base_pins, base_die = signal_pins(reference)

    # A bad input swaps the places of two pins in the checked layout.
    case = os.environ.get("CHECK_CASE", "")
    for words in case_lines(case) if case else []:
        if words[0] != "swap" or len(words) != 3 or words[1] not in pins or words[2] not in pins:
            raise CannotRun(f"unknown case line: {' '.join(words)}")
        pins[words[1]], pins[words[2]] = pins[words[2]], pins[words[1]]

    problems = []
    if die != base_die:
        problems.append(f"die {die} against {base_die}")
    for name in sorted(set(pins) ^ set(base_pins)):
        problems.append(f"{name} only in {'the layout' if name in pins else 'the base'}")
    for name in sorted(set(pins) & set(base_pins)):
        if pins[name] != base_pins[name]:
            problems.append(f"{name} at {pins[name]} against {base_pins[name]}")
    sides, base_sides = order(pins, die), order(base_pins, base_die)
    if "none" in sides:
        problems.append(f"{len(sides['none'])} pins on no single edge")
    for side in sorted(set(sides) | set(base_sides)):
        if sides.get(side) != base_sides.get(side):
            problems.append(f"the order on the {side} edge differs")

    counts = ", ".join(f"{side} {len(names)}" for side, names in sorted(base_sides.items()))
    figure = f"{len(base_pins) - len([p for p in problems if ' at (' in p])} of {len(base_pins)} pins as in the base ({counts})"
    return report(NAME, not problems, figure, "; ".join(problems[:5]))


if __name__ == "__main__":
    main(NAME, body)
