#!/usr/bin/env python3
import argparse
import re
import time
from collections import Counter

from check_common import CannotRun, case_lines, main, need_file, report

NAME = "check-nets"
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "ORIGINAL",
                "FIXEDBUMP", "FREQUENCY", "XTALK", "PROPERTY", "SHIELDNET", "VOLTAGE"}
# Keywords that stay inside one special wire rather than starting a new one
SPECIAL_WIRE_KEYWORDS = {"SHAPE", "STYLE", "MASK"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"-?\d+$")


# DEF STATEMENTS
def statements(path, section):
    # Yields (line number, tokens) for each statement of one section, read
    # line by line, and checks the count that the section's header gives.
    inside = False
    expected = found = None
    tokens = []
    start = 0
    with open(need_file(path)) as lines:
        for number, text in enumerate(lines, 1):
            words = text.replace(";", " ; ").split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise CannotRun(f"{path}:{number}: cannot read '{text.strip()}'")
                    inside, expected, found = True, int(words[1]), 0
                continue
            if words[:2] == ["END", section]:
                if tokens:
                    raise CannotRun(f"{path}:{start}: statement without its closing ';'")
                if found != expected:
                    raise CannotRun(f"{path}: {section} says {expected}, {found} read")
                return
            if not tokens:
                start = number
                if words[0] != "-":
                    raise CannotRun(f"{path}:{number}: expected '-' at '{text.strip()[:60]}'")
            tokens += words
            if tokens[-1] == ";":
                found += 1
                yield start, tokens
                tokens = []
    if expected is None:
        raise CannotRun(f"{path} has no {section} section")
    raise CannotRun(f"{path}: {section} has no END")


def point(tokens, index, previous, where):
    # A point ( x y [ext] ), with '*' for the previous point's coordinate.
    if ")" not in tokens[index:index + 5]:
        raise CannotRun(f"{where}: point not closed")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise CannotRun(f"{where}: point ( {' '.join(values)} )")
    resolved = []
    for axis, value in enumerate(values):
        if value == "*" and axis < 2:
            if previous is None:
                raise CannotRun(f"{where}: '*' in the first point of a wire")
            value = previous[axis]
        elif not NUMBER.match(value):
            raise CannotRun(f"{where}: cannot read '{value}' in a point")
        resolved.append(value)
    return tuple(resolved), close + 1


def wire(status, tokens, where):
    # One path of a regular net, as a canonical string: layer, rule words,
    # then its points, vias and rectangles in order. The two ends of a lone
    # segment are sorted, so that its direction does not count.
    layer, index = tokens[0], 1
    rule = []
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
        step = 1 if tokens[index] == "TAPER" else 2
        rule += tokens[index:index + step]
        index += step
    items = []
    previous = None
    mask = ""
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            previous, index = point(tokens, index, previous, where)
            items.append(("(" + " ".join(previous) + ")", mask))
        elif token == "MASK" and index + 1 < len(tokens):
            mask = "MASK " + tokens[index + 1]
            index += 2
            continue
        elif token == "RECT":
            box = tokens[index + 1:index + 7]
            if len(box) != 6 or box[0] != "(" or box[5] != ")" or not all(NUMBER.match(v) for v in box[1:5]):
                raise CannotRun(f"{where}: cannot read RECT {' '.join(box)}")
            items.append(("RECT (" + " ".join(box[1:5]) + ")", mask))
            index += 7
        elif token == "VIRTUAL":
            if tokens[index + 1:index + 2] != ["("]:
                raise CannotRun(f"{where}: cannot read VIRTUAL")
            previous, index = point(tokens, index + 1, previous, where)
            items.append(("VIRTUAL (" + " ".join(previous) + ")", mask))
        elif re.fullmatch(r"[A-Za-z_][\w\-\[\]]*", token) and previous is not None:
            via = [token]
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                via.append(tokens[index])
                index += 1
            if tokens[index:index + 1] == ["DO"]:
                via += tokens[index:index + 7]
                index += 7
            items.append((" ".join(via), mask))
        else:
            raise CannotRun(f"{where}: cannot read '{token}' in the routing of layer {layer}")
        mask = ""
    if not items:
        raise CannotRun(f"{where}: wire on {layer} without a point")
    texts = [(f"{m} " if m else "") + text for text, m in items]
    if len(texts) == 2 and all(text.startswith("(") for text in texts):
        texts.sort()
    return " ".join([status, layer] + rule + texts)


def special_wire(status, tokens, where):
    # A special wire is compared word for word, with '*' resolved.
    words = []
    previous = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            previous, index = point(tokens, index, previous, where)
            words.append("(" + " ".join(previous) + ")")
        else:
            words.append(tokens[index])
            index += 1
    return " ".join([status] + words)


def net(tokens, where, special):
    # Returns (name, pins, attributes, wires) of one net statement.
    name = tokens[1]
    index = 2
    pins = []
    while index < len(tokens) and tokens[index] == "(":
        if ")" not in tokens[index:]:
            raise CannotRun(f"{where}: connection not closed in net {name}")
        close = tokens.index(")", index)
        pins.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    attributes = []
    wires = []
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise CannotRun(f"{where}: cannot read '{tokens[index]}' in net {name}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ROUTING:
            status = keyword
            if keyword == "SHIELD":
                status += " " + tokens[index]
                index += 1
            path = []
            while True:
                token = tokens[index]
                ends = token == ";" or token == "NEW" or (
                    token == "+" and not (special and tokens[index + 1] in SPECIAL_WIRE_KEYWORDS))
                if ends:
                    if not path:
                        raise CannotRun(f"{where}: empty wire in net {name}")
                    wires.append(special_wire(status, path, where) if special else wire(status, path, where))
                    path = []
                    if token != "NEW":
                        break
                else:
                    path.append(token)
                index += 1
        elif keyword in NET_KEYWORDS or (special and keyword in ("RECT", "POLYGON", "VIA")):
            value = []
            while tokens[index] not in ("+", ";"):
                value.append(tokens[index])
                index += 1
            attributes.append(" ".join([keyword] + value))
        else:
            raise CannotRun(f"{where}: cannot read '+ {keyword}' in net {name}")
    return name, tuple(sorted(pins)), tuple(sorted(attributes)), tuple(sorted(wires))


def read_nets(path, section, special):
    for line, tokens in statements(path, section):
        yield net(tokens, f"{path}:{line}", special)


# COMPARISON
def describe(name, base, metal):
    parts = []
    if base[0] != metal[0]:
        gained = Counter(metal[0]) - Counter(base[0])
        lost = Counter(base[0]) - Counter(metal[0])
        parts.append("pins" + "".join(f" +({p})" for p in gained) + "".join(f" -({p})" for p in lost))
    if base[1] != metal[1]:
        parts.append(f"attributes {' '.join(base[1])} -> {' '.join(metal[1])}")
    if base[2] != metal[2]:
        added = Counter(metal[2]) - Counter(base[2])
        removed = Counter(base[2]) - Counter(metal[2])
        example = next(iter(removed or added))
        parts.append(f"wires +{sum(added.values())} -{sum(removed.values())} "
                     f"({'removed' if removed else 'added'} '{example}')")
    return f"{name}: " + ", ".join(parts)


def touched_names(path):
    names = set()
    for words in case_lines(path):
        if len(words) != 1:
            raise CannotRun(f"{path}: one net name per line, found '{' '.join(words)}'")
        names.add(words[0])
    return names


def plain(name):
    return name.replace("\\", "")


def body(arguments):
    start = time.time()
    touched = {plain(name) for name in touched_names(arguments.touched)}

    # SPECIAL NETS
    base_special = {name: rest for name, *rest in read_nets(arguments.base, "SPECIALNETS", True)}
    metal_special = {name: rest for name, *rest in read_nets(arguments.metal, "SPECIALNETS", True)}
    problems = []
    for name in sorted(set(base_special) | set(metal_special)):
        if name not in metal_special or name not in base_special:
            problems.append(f"special net {name} only in the {'base' if name in base_special else 'metal'} DEF")
        elif base_special[name] != metal_special[name]:
            problems.append("special net " + describe(name, base_special[name], metal_special[name]))

    # SIGNAL NETS
    base = {name: rest for name, *rest in read_nets(arguments.base, "NETS", False)}
    seen = set()
    compared = changed = 0
    differing = []
    new = []
    for name, *rest in read_nets(arguments.metal, "NETS", False):
        seen.add(name)
        listed = plain(name) in touched
        if name not in base:
            if not listed:
                differing.append(f"{name}: only in the metal DEF")
            new.append(name)
            continue
        compared += 1
        if base[name] == rest:
            continue
        if listed:
            changed += 1
        else:
            differing.append(describe(name, base[name], rest))
    for name in sorted(set(base) - seen):
        if plain(name) in touched:
            changed += 1
        else:
            differing.append(f"{name}: missing in the metal DEF")

    known = {plain(name) for name in set(base) | seen}
    stale = sorted(touched - known)
    if stale:
        problems.append(f"{len(stale)} listed nets in neither DEF: {' '.join(stale[:5])}")
    if differing:
        problems.append(f"{len(differing)} unlisted nets differ: " + "; ".join(differing[:5]))

    print(f"run time {time.time() - start:.0f} s")
    figure = (f"{compared} nets compared, {len(differing)} unlisted differ, {changed} of {len(touched)} listed changed, "
              f"{len(new)} new, {len(base_special)} special nets")
    return report(NAME, not problems, figure, "; ".join(problems))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Compare the routing of two DEFs net by net, outside a list of touched nets.")
    parser.add_argument("base", help="DEF of the base")
    parser.add_argument("metal", help="DEF of the metal-only change")
    parser.add_argument("touched", help="touched nets, one name a line, '#' starts a comment")
    arguments = parser.parse_args()
    main(NAME, lambda: body(arguments))
