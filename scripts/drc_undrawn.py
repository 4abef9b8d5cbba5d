#!/usr/bin/env python3
"""Runs the flow's DRC deck on the windows that no sign-off draw reached."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_coverage  # noqa: E402

import pya  # noqa: E402

# A clip takes the window and this margin around it. Shapes cut at the clip's
# edge can break width and area rules there, so only markers inside the
# window itself are judged. The margin is wider than the 30 um reach of the
# latch-up rule, which with a 2 um margin marked actives whose taps had been
# cut away. Such a clip took about 50 minutes on a loaded machine.
MARGIN_UM = 31.0
TIME_OUT_S = 5400


def fail(message):
    sys.exit(f"drc_undrawn: FAIL, {message}")


# STOCK RULES
# Every marker in the violations list of a draw whose sign-off DRC passed
# with no violation lies in a rule that sign-off counts as stock.
def stock_rules(folders):
    rules = set()
    for folder in folders:
        path = os.path.join(folder, "drc", "violations.txt")
        if not os.path.isfile(path):
            fail(f"{folder}: no drc/violations.txt")
        with open(path) as listing:
            for number, line in enumerate(listing, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 5:
                    fail(f"{path}:{number}: unread line '{line.rstrip()}'")
                rules.add(words[0])
    return rules


# CLIPS
def write_clip(gds, box, path):
    layout = pya.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds}: {len(tops)} top cells, expected one")
    region = pya.Box(round(box.left / layout.dbu), round(box.bottom / layout.dbu),
                     round(box.right / layout.dbu), round(box.top / layout.dbu))
    clip = layout.clip(tops[0].cell_index(), region)
    layout.cell(clip).name = tops[0].name
    output = pya.Layout()
    output.dbu = layout.dbu
    output.cell(output.add_cell(tops[0].name)).copy_tree(layout.cell(clip))
    output.write(path)


def read_markers(report, window):
    tree = ElementTree.parse(report)
    found = {}
    for item in tree.getroot().iter("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        values = " ".join((value.text or "") for value in item.iter("value")).strip()
        shape = values.partition(":")[2]
        numbers = [float(token) for token in re.split(r"[(),;|/\s]+", shape) if token]
        if not rule or len(numbers) < 2:
            fail(f"{report}: unread marker '{values[:60]}'")
        xs, ys = numbers[0::2], numbers[1::2]
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        if window.left <= x < window.right and window.bottom <= y < window.top:
            found[rule] = found.get(rule, 0) + 1
    return found


def check_window(deck, gds, name, box, folder):
    clip = os.path.abspath(os.path.join(folder, f"{name}.gds"))
    report = os.path.abspath(os.path.join(folder, f"{name}.lyrdb"))
    log = os.path.join(folder, f"{name}.log")
    write_clip(gds, box.enlarged(MARGIN_UM, MARGIN_UM), clip)
    with open(log, "w") as output:
        status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={clip}", "-rd", f"report_file={report}"],
                                stdout=output, stderr=subprocess.STDOUT, timeout=TIME_OUT_S).returncode
    if status != 0 or not os.path.isfile(report):
        fail(f"window {name}: the deck ended with status {status} and no report, log in {log}")
    return read_markers(report, box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("draws", metavar="DRAW", nargs="+", help="sign-off output folders of the draws run")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    layout = drc_coverage.read_def(arguments.def_file)
    grid, units, wire = layout["grid"], layout["units"], layout["wire"]
    with open(arguments.def_file, "rb") as data:
        def_sha = drc_coverage.hashlib.sha256(data.read()).hexdigest()
    drawn = set()
    for folder in arguments.draws:
        drc_coverage.check_report(folder, def_sha)
        drawn |= drc_coverage.read_draw(folder, grid, units)[0]
    never = sorted(grid.every() - drawn, key=lambda window: (window[1], window[0]))
    stock = stock_rules(arguments.draws)
    print(f"{len(arguments.draws)} draws reach {len(drawn)} of {grid.columns * grid.rows} windows; "
          f"{len(never)} never drawn, {drc_coverage.share(wire, never):.2f}% of the signal wire")
    print(f"stock rules, from the draws' passing reports: {' '.join(sorted(stock))}")
    if not never:
        print("drc_undrawn: PASS, every window was drawn")
        return

    width, height = grid.width / units / grid.columns, grid.height / units / grid.rows
    left, bottom = grid.left / units, grid.bottom / units
    os.makedirs(arguments.out, exist_ok=True)
    jobs = {}
    with concurrent.futures.ProcessPoolExecutor(arguments.threads) as pool:
        for column, row in never:
            box = pya.DBox(left + column * width, bottom + row * height,
                           left + (column + 1) * width, bottom + (row + 1) * height)
            name = f"window_{column}_{row}"
            jobs[(column, row)] = pool.submit(check_window, arguments.deck, arguments.gds, name, box, arguments.out)
        results = {window: job.result() for window, job in jobs.items()}

    judged = {}
    for window, found in results.items():
        judged_here = {rule: count for rule, count in found.items() if rule not in stock}
        markers = sum(found.values())
        print(f"window {drc_coverage.label(window)}: {markers} markers"
              + (f", not stock: {judged_here}" if judged_here else ""))
        for rule, count in judged_here.items():
            judged[rule] = judged.get(rule, 0) + count
    if judged:
        print(f"drc_undrawn: FAIL, {sum(judged.values())} markers in rules that no passing draw shows: {judged}")
        sys.exit(1)
    print(f"drc_undrawn: PASS, {len(never)} windows never drawn ran the deck with no marker outside the stock rules")


if __name__ == "__main__":
    main()
