#!/usr/bin/env python3
"""Runs the flow's DRC deck on the windows that no sign-off draw reached."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_coverage  # noqa: E402

import pya  # noqa: E402

# A clip takes its windows and this margin around them. Shapes cut at the
# clip's edge can break width and area rules there, so only markers inside
# the windows themselves are judged. The margin is wider than the 30 um reach
# of the latch-up rule, which with a 2 um margin marked actives whose taps had
# been cut away.
MARGIN_UM = 31.0

# Neighbouring windows share a clip while one clip over them is no larger than
# their own clips together, and no clip grows past MAX_CLIP_UM2 of the die.
# The latch-up rule grows every device by 30 um and takes most of a clip's time.
MAX_CLIP_UM2 = 8000.0
TIME_OUT_S = 4 * 3600


def fail(message):
    sys.exit(f"drc_undrawn: FAIL, {message}")


class ClipError(Exception):
    pass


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


# GROUPS
def clip_area(windows, boxes, die):
    extent = pya.DBox()
    for window in windows:
        extent += boxes[window]
    clip = extent.enlarged(MARGIN_UM, MARGIN_UM) & die
    return clip.width() * clip.height()


def group_windows(windows, boxes, die, largest):
    groups = [[window] for window in windows]
    while True:
        best = None
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                joined = groups[first] + groups[second]
                area = clip_area(joined, boxes, die)
                saved = clip_area(groups[first], boxes, die) + clip_area(groups[second], boxes, die) - area
                if area <= largest and saved >= 0 and (best is None or saved > best[0]):
                    best = (saved, first, second)
        if best is None:
            break
        _, first, second = best
        groups[first] += groups.pop(second)

    for group in groups:
        group.sort(key=lambda window: (window[1], window[0]))
    groups.sort(key=lambda group: (group[0][1], group[0][0]))
    return groups


# CLIPS
def write_clip(gds, box, path):
    layout = pya.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ClipError(f"{gds}: {len(tops)} top cells, expected one")
    region = pya.Box(round(box.left / layout.dbu), round(box.bottom / layout.dbu),
                     round(box.right / layout.dbu), round(box.top / layout.dbu))
    clip = layout.clip(tops[0].cell_index(), region)
    layout.cell(clip).name = tops[0].name
    output = pya.Layout()
    output.dbu = layout.dbu
    output.cell(output.add_cell(tops[0].name)).copy_tree(layout.cell(clip))
    output.write(path)


# PLACEMENTS
# The deck runs hierarchically and reports a marker inside a cell in that
# cell's own coordinates, with one example placement. Every placement of the
# cell in the clip carries it, so the marker is judged at each of them. A
# cell reported with a variant (an orientation) stands only for its
# placements of that orientation.
def placements(clip):
    layout = pya.Layout()
    layout.read(clip)
    found = {}
    instances = pya.RecursiveInstanceIterator(layout, layout.top_cells()[0])
    while not instances.at_end():
        trans = instances.dtrans() * instances.inst_dtrans()
        found.setdefault(instances.inst_cell().name, []).append(trans)
        instances.next()
    return found


def key(cell):
    variant = (cell.findtext("variant") or "").strip()
    return cell.findtext("name") + (f":{variant}" if variant else "")


# A marker counts for the window that holds its centre. Windows are half open,
# so a centre on a shared edge counts once.
def read_markers(report, clip, windows):
    root = ElementTree.parse(report).getroot()
    placed = None
    cells = {}
    for cell in root.find("cells"):
        name = cell.findtext("name")
        references = cell.find("references")
        if references is None or len(references) == 0:
            cells[key(cell)] = [pya.DCplxTrans()]
            continue
        if placed is None:
            placed = placements(clip)
        example = pya.DCplxTrans.from_s(references[0].findtext("trans"))
        if name not in placed:
            raise ClipError(f"{report}: cell {name} has markers but no placement in {clip}")
        if (cell.findtext("variant") or "").strip():
            cells[key(cell)] = [trans for trans in placed[name]
                                if trans.rot() == example.rot() and trans.is_mirror() == example.is_mirror()]
        else:
            cells[key(cell)] = placed[name]

    # The deck writes M1.S.2 under a blank name and runs one rule's name into
    # its description, so the rule is taken from the text before " : ".
    rules = {}
    for category in root.find("categories"):
        text = category.findtext("name").strip("' ") or (category.findtext("description") or "")
        rule = text.partition(" : ")[0].strip()
        half = len(rule) // 2
        rules[category.findtext("name").strip("'")] = rule[:half] if rule[:half] == rule[half:] else rule

    found = {window: {} for window in windows}
    outside = 0
    for item in root.iter("item"):
        rule = rules.get((item.findtext("category") or "").strip("'"), "")
        values = " ".join((value.text or "") for value in item.iter("value")).strip()
        shape = values.partition(":")[2]
        try:
            numbers = [float(token) for token in re.split(r"[(),;|/\s]+", shape) if token]
        except ValueError:
            numbers = []
        cell = item.findtext("cell")
        if not rule or len(numbers) < 2 or len(numbers) % 2 or cell not in cells:
            raise ClipError(f"{report}: unread marker '{values[:60]}' in cell {cell}")
        xs, ys = numbers[0::2], numbers[1::2]
        centre = pya.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        for trans in cells[cell]:
            point = trans * centre
            inside = [window for window, box in windows.items()
                      if box.left <= point.x < box.right and box.bottom <= point.y < box.top]
            if inside:
                found[inside[0]][rule] = found[inside[0]].get(rule, 0) + 1
            else:
                outside += 1
    return found, outside


def check_group(deck, gds, name, windows, clip_box, folder, judge_only=False):
    start = time.time()
    clip = os.path.abspath(os.path.join(folder, f"{name}.gds"))
    report = os.path.abspath(os.path.join(folder, f"{name}.lyrdb"))
    log = os.path.join(folder, f"{name}.log")
    # The deck writes its report only when it ends, and a run deletes the
    # report before it starts the deck, so a report found here is whole.
    if judge_only:
        if not (os.path.isfile(clip) and os.path.isfile(report)):
            raise ClipError(f"no clip and report of an earlier run in {folder}")
        found, outside = read_markers(report, clip, windows)
        return found, outside, time.time() - start
    for stale in (clip, report):
        if os.path.exists(stale):
            os.remove(stale)
    write_clip(gds, clip_box, clip)
    with open(log, "w") as output:
        try:
            status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={clip}",
                                     "-rd", f"report_file={report}"],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=TIME_OUT_S).returncode
        except subprocess.TimeoutExpired:
            raise ClipError(f"the deck ran past the {TIME_OUT_S} s time-out, log in {log}")
    if status != 0 or not os.path.isfile(report):
        raise ClipError(f"the deck ended with status {status}"
                        + ("" if os.path.isfile(report) else " and no report") + f", log in {log}")
    found, outside = read_markers(report, clip, windows)
    return found, outside, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("draws", metavar="DRAW", nargs="+", help="sign-off output folders of the draws run")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2, help="clips run side by side")
    parser.add_argument("--max-clip", type=float, default=MAX_CLIP_UM2, metavar="UM2",
                        help=f"largest clip that groups windows (default {MAX_CLIP_UM2:g} um2 of the die)")
    parser.add_argument("--group", type=int, action="append", metavar="N",
                        help="run only this group (numbered from 1 as printed); the verdict is then partial")
    parser.add_argument("--judge-only", action="store_true",
                        help="run no deck: judge the reports that an earlier run left in --out")
    parser.add_argument("--window", action="append", metavar="COLUMN/ROW",
                        help="take only these of the windows never drawn (the touched windows of a metal change)")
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
    if arguments.window:
        wanted = set()
        for text in arguments.window:
            column, _, row = text.partition("/")
            if not (column.isdigit() and row.isdigit()) or (int(column), int(row)) not in grid.every():
                fail(f"no window {text}")
            wanted.add((int(column), int(row)))
        print(f"of the windows asked for, {len(wanted & set(never))} are never drawn and "
              f"{len(wanted - set(never))} drawn")
        never = [window for window in never if window in wanted]
    stock = stock_rules(arguments.draws)
    print(f"{len(arguments.draws)} draws reach {len(drawn)} of {grid.columns * grid.rows} windows; "
          f"{len(never)} never drawn, {drc_coverage.share(wire, never):.2f}% of the signal wire")
    print(f"stock rules, from the draws' passing reports: {' '.join(sorted(stock))}")
    if not never:
        print("drc_undrawn: PASS, every window was drawn")
        return

    # Windows and clips
    width, height = grid.width / units / grid.columns, grid.height / units / grid.rows
    left, bottom = grid.left / units, grid.bottom / units
    die = pya.DBox(left, bottom, left + grid.width / units, bottom + grid.height / units)
    boxes = {(column, row): pya.DBox(left + column * width, bottom + row * height,
                                     left + (column + 1) * width, bottom + (row + 1) * height)
             for column, row in never}
    groups = group_windows(never, boxes, die, arguments.max_clip)
    clips = []
    for windows in groups:
        extent = pya.DBox()
        for window in windows:
            extent += boxes[window]
        clips.append(extent.enlarged(MARGIN_UM, MARGIN_UM) & die)
    single = sum(clip_area([window], boxes, die) for window in never)
    print(f"{len(groups)} clips with a {MARGIN_UM:g} um margin, {sum(c.width() * c.height() for c in clips):,.0f} um2 "
          f"together against {single:,.0f} um2 for one clip a window")
    for number, (windows, clip) in enumerate(zip(groups, clips), 1):
        print(f"  group {number}: clip x {clip.left:.2f} to {clip.right:.2f}, y {clip.bottom:.2f} to {clip.top:.2f} um "
              f"({clip.width() * clip.height():,.0f} um2), windows "
              + " ".join(drc_coverage.label(window) for window in windows))
    chosen = arguments.group or list(range(1, len(groups) + 1))
    for number in chosen:
        if not 1 <= number <= len(groups):
            fail(f"no group {number}, there are {len(groups)}")
    sys.stdout.flush()

    # Deck runs
    # The largest clips start first, to end the run sooner.
    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()
    jobs = {}
    with concurrent.futures.ProcessPoolExecutor(arguments.jobs) as pool:
        for number in sorted(chosen, key=lambda number: -clips[number - 1].width() * clips[number - 1].height()):
            windows = {window: boxes[window] for window in groups[number - 1]}
            jobs[number] = pool.submit(check_group, arguments.deck, arguments.gds, f"group_{number}",
                                       windows, clips[number - 1], arguments.out, arguments.judge_only)
        results = {}
        for job in concurrent.futures.as_completed(jobs.values()):
            number = next(key for key, value in jobs.items() if value is job)
            try:
                results[number] = job.result()
                print(f"group {number}: clip and deck took {results[number][2] / 60:.0f} min, "
                      f"{results[number][1]} markers outside its windows not judged")
            except Exception as error:
                results[number] = error
                print(f"group {number}: FAIL, {error}")
            sys.stdout.flush()

    print(f"{len(chosen)} clips ran in {(time.time() - start) / 60:.0f} min, {arguments.jobs} side by side")

    # Verdict
    judged = {}
    unfinished = []
    for number in chosen:
        result = results[number]
        if isinstance(result, Exception):
            unfinished += groups[number - 1]
            for window in groups[number - 1]:
                print(f"window {drc_coverage.label(window)} (group {number}): not finished")
            continue
        for window in groups[number - 1]:
            found = result[0][window]
            judged_here = {rule: count for rule, count in sorted(found.items()) if rule not in stock}
            print(f"window {drc_coverage.label(window)} (group {number}): {sum(found.values())} markers"
                  + (f", not stock: {judged_here}" if judged_here else ""))
            for rule, count in judged_here.items():
                judged[rule] = judged.get(rule, 0) + count
    reasons = []
    if judged:
        reasons.append(f"{sum(judged.values())} markers in rules that no passing draw shows: {judged}")
    if unfinished:
        reasons.append(f"{len(unfinished)} windows not finished")
    if reasons:
        print(f"drc_undrawn: FAIL, {'; '.join(reasons)}")
        sys.exit(1)
    windows_run = sum(len(groups[number - 1]) for number in chosen)
    if len(chosen) < len(groups):
        print(f"drc_undrawn: PARTIAL, {windows_run} windows of group {', '.join(map(str, chosen))} ran the deck "
              f"with no marker outside the stock rules; the other {len(never) - windows_run} windows were not run")
        return
    print(f"drc_undrawn: PASS, {len(never)} windows never drawn ran the deck in {len(groups)} clips "
          "with no marker outside the stock rules")


if __name__ == "__main__":
    main()
