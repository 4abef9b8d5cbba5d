#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

from check_common import CannotRun, main, need_file, report

NAME = "check-layers"
METAL = re.compile(r"[MV]([1-9]\d*)$")


# KIT LAYER TABLE
def kit_folder(given=None):
    if given:
        return given
    if os.environ.get("PLATFORM_DIR"):
        return os.path.join(os.environ["PLATFORM_DIR"], "KLayout")
    if os.environ.get("FLOW_HOME"):
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")
    raise CannotRun("neither PLATFORM_DIR nor FLOW_HOME is set, so the kit's layer table is not found")


def kit_layers(folder):
    # The metal stack (M1 up, V1 up) is the technology's connectivity. Every
    # other layer that the layer properties name lies below M1.
    properties = need_file(os.path.join(folder, "asap7.lyp"))
    technology = need_file(os.path.join(folder, "asap7.lyt"))
    try:
        symbols = ElementTree.parse(technology).getroot().findall("./connectivity/symbols")
        entries = ElementTree.parse(properties).getroot().iter("properties")
    except ElementTree.ParseError as error:
        raise CannotRun(f"cannot read the kit's layer table: {error}")

    stack = {}
    for symbol in symbols:
        found = re.fullmatch(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*", symbol.text or "")
        if found and METAL.match(found.group(1)):
            stack[int(found.group(2))] = found.group(1)
    if "M1" not in stack.values():
        raise CannotRun(f"{technology} names no M1 in its connectivity")

    names = {}
    for entry in entries:
        source = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", entry.findtext("source") or "")
        if not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names[key] = " ".join(label.split())
    front_end = {key for key in names if key[0] not in stack}
    if not front_end:
        raise CannotRun(f"{properties} names no layer below M1")
    return stack, names, front_end


def layer_label(key, stack, names):
    number = f"{key[0]}/{key[1]}"
    if key[0] in stack:
        name = names.get(key) or stack[key[0]]
        return f"{name} {number}"
    if key in names:
        return f"{names[key]} {number}".strip()
    return f"{number} (not in the kit's table)"


# STREAMS
def read_stream(path):
    layout = db.Layout()
    try:
        layout.read(need_file(path))
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def flat_counts(layout, top):
    # Shapes per layer under the top cell, counted through the hierarchy
    # without flattening it.
    under = set(top.called_cells()) | {top.cell_index()}
    placements = Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if cell_index not in under or not placements[cell_index]:
            continue
        for instance in layout.cell(cell_index).each_inst():
            placements[instance.cell_index] += placements[cell_index] * instance.size()
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        total = sum(layout.cell(cell_index).shapes(layer_index).size() * times
                    for cell_index, times in placements.items())
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def layer_shapes(layout, top, key):
    layer_index = layout.find_layer(*key)
    if layer_index is None:
        return db.Region(), Counter()
    region = db.Region(top.begin_shapes_rec(layer_index))
    texts = Counter(text.to_s() for text in db.Texts(top.begin_shapes_rec(layer_index)).each())
    return region, texts


# LAYER COMPARISON
# The streams live in module globals so that forked workers share them.
STREAMS = {}


def compare_layer(key):
    start = time.time()
    base_region, base_texts = layer_shapes(*STREAMS["base"], key)
    metal_region, metal_texts = layer_shapes(*STREAMS["metal"], key)
    differing = (base_region ^ metal_region).count()
    added = removed = 0
    if differing:
        added = (metal_region - base_region).count()
        removed = (base_region - metal_region).count()
    added += sum((metal_texts - base_texts).values())
    removed += sum((base_texts - metal_texts).values())
    differing += sum((metal_texts - base_texts).values()) + sum((base_texts - metal_texts).values())
    return key, differing, added, removed, time.time() - start


def compare(keys, threads):
    if threads <= 1:
        return [compare_layer(key) for key in keys]
    try:
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            return list(pool.imap_unordered(compare_layer, keys))
    except Exception as error:
        raise CannotRun(f"a comparing process stopped: {error!r}")


def body(arguments):
    start = time.time()
    stack, names, front_end = kit_layers(kit_folder(arguments.kit))
    STREAMS["base"] = read_stream(arguments.base)
    STREAMS["metal"] = read_stream(arguments.metal)
    base_layout, metal_layout = STREAMS["base"][0], STREAMS["metal"][0]
    if abs(base_layout.dbu - metal_layout.dbu) > 1e-12:
        return report(NAME, False, "-", f"database units differ ({base_layout.dbu} and {metal_layout.dbu} um)")

    base_counts = flat_counts(*STREAMS["base"])
    metal_counts = flat_counts(*STREAMS["metal"])
    keys = sorted(set(base_counts) | set(metal_counts))
    label = {key: layer_label(key, stack, names) for key in keys}
    lower = [key for key in keys if key[0] not in stack]
    if not [key for key in lower if key in front_end]:
        return report(NAME, False, "-", "no layer below M1 of the kit's table in the streams")

    problems = []
    for key in keys:
        if key not in metal_counts:
            problems.append(f"{label[key]} missing in {arguments.metal}")
        elif key not in base_counts:
            problems.append(f"{label[key]} missing in {arguments.base}")

    # Largest layers first, so that the workers finish together.
    both = sorted((key for key in keys if key in base_counts and key in metal_counts),
                  key=lambda key: -base_counts[key])
    threads = max(1, min(4, arguments.threads))
    results = {row[0]: row for row in compare(both, threads)}
    if len(results) != len(both):
        raise CannotRun(f"{len(both) - len(results)} layers were not compared")

    changed = []
    for key in sorted(results):
        _, differing, added, removed, seconds = results[key]
        if not differing:
            continue
        if key[0] in stack:
            changed.append(f"{label[key]} +{added} -{removed}")
        else:
            problems.append(f"{label[key]} differs in {differing} shapes")

    for key in sorted(results):
        _, differing, added, removed, seconds = results[key]
        print(f"{label[key]:32} {base_counts[key]:>9} shapes  differing {differing:>7}  "
              f"added {added:>7}  removed {removed:>7}  {seconds:6.1f} s")
    print(f"metal masks changed: {', '.join(changed) if changed else 'none'}")
    print(f"run time {time.time() - start:.0f} s on {threads} threads")

    unchanged = len([key for key in lower if key in results and not results[key][1]])
    figure = (f"{unchanged} of {len(lower)} layers below M1 identical, "
              f"{len(changed)} metal layers changed")
    if changed:
        figure += f" ({'; '.join(changed)})"
    return report(NAME, not problems, figure, "; ".join(problems[:8]))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Compare two GDS streams layer by layer for a metal-only change.")
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("metal", help="GDS of the metal-only change")
    parser.add_argument("--kit", help="folder of the kit's asap7.lyp and asap7.lyt")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("CHECK_THREADS", "4")))
    arguments = parser.parse_args()
    main(NAME, lambda: body(arguments))
