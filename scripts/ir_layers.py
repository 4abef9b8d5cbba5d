#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import defaultdict

# The router's solution and the deck's, solved by the circuit simulator,
# must agree this closely, or the deck is not the network that was analysed.
DECK_TOLERANCE = 0.01
LEVELS = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]
NODE = re.compile(r"^(?:itermnode|node)_(m\d)_(-?\d+)_(-?\d+)$")


class Failed(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failed(f"no {path}")
    return path


# INPUTS
def macro_powers(config):
    # [power.macro_mw] of the sign-off configuration and the files it includes.
    powers = {}
    pending = [config]
    while pending:
        data = tomllib.load(open(need_file(pending.pop()), "rb"))
        powers.update(data.get("power", {}).get("macro_mw", {}))
        include = data.get("include", [])
        pending += [include] if isinstance(include, str) else include
    return {name: milliwatts / 1e3 for name, milliwatts in powers.items()}


def write_powers(instances, macros, path):
    # Each instance's power in the sign-off's power run, plus the fixed
    # macro power that the sign-off's drop adds to each macro.
    total = 0.0
    count = 0
    with open(path, "w") as out:
        for row in csv.DictReader(open(need_file(instances)), delimiter="\t"):
            watts = float(row["total_w"]) + macros.get(row["cell"], 0.0)
            if watts > 0:
                out.write(f"{{{row['instance']}}} {watts!r}\n")
                total += watts
                count += 1
    if count == 0:
        raise Failed(f"{instances} holds no instance power")
    return total


def signoff_drops(folder):
    report = json.load(open(need_file(os.path.join(folder, "report.json"))))
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        match = re.match(r"([\d.]+) % .*? mV at (\S+)", item["text"])
        if not item["name"].startswith("drop/") or not match:
            raise Failed(f"unread ir item in {folder}/report.json: {item}")
        drops[item["name"][5:]] = (float(match[1]), match[2])
    if not drops:
        raise Failed(f"{folder}/report.json has no ir result")
    return drops


# ROUTER
def run_router(database, net, powers, supply, folder):
    environment = dict(os.environ, IR_DB=database, IR_NET=net, IR_POWER=powers, IR_SUPPLY=str(supply), IR_DIR=folder)
    log = os.path.join(folder, f"{net}.log")
    command = shlex.split(os.environ.get("PNR", "")) + ["flow/ir_layers.tcl"]
    if len(command) == 1:
        raise Failed("PNR is not set")
    with open(log, "w") as out:
        status = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    match = re.search(r"Worstcase IR drop: +(\S+) V", text)
    if status != 0 or not match or re.search(r"^Error", text, re.M):
        raise Failed(f"the router's analysis of {net} failed, see {log}")
    return float(match[1])


def router_worst(path, supply):
    worst = None
    for row in csv.DictReader(open(need_file(path))):
        drop = abs(float(row["Voltage"]) - supply)
        if worst is None or drop > worst[0]:
            worst = (drop, row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise Failed(f"{path} holds no pin")
    return worst


# DECK
def read_deck(path):
    # Resistors, sink nodes by instance, and the deck's lines without its
    # analysis cards. The simulator gives node names in lower case.
    resistors = []
    sinks = defaultdict(set)
    lines = []
    owner = None
    for line in open(need_file(path)):
        if line.startswith("* Sink for "):
            owner = line[11:].strip().rsplit("/", 1)[0].replace("\\", "")
        elif line[0] == "R":
            _, first, second, value = line.split()[:4]
            resistors.append((first.lower(), second.lower(), float(value.removeprefix("R="))))
        elif line[0] == "I":
            words = line.split()
            sinks[owner].add((words[2] if words[1] == "0" else words[1]).lower())
        if not line.startswith("."):
            lines.append(line)
    if not resistors or not sinks:
        raise Failed(f"{path} holds no network")
    return resistors, sinks, lines


def solve(lines, ties, folder, stem):
    # Each entry of ties is a set of nodes joined at one node of its own.
    deck = os.path.join(folder, f"{stem}.cir")
    raw = os.path.join(folder, f"{stem}.raw")
    with open(deck, "w") as out:
        out.writelines(lines)
        for index, nodes in enumerate(ties.values()):
            for number, node in enumerate(sorted(nodes)):
                out.write(f"Rtie{index}_{number} {node} tie_{index} 1e-6\n")
        out.write(f".options klu\n.control\nop\nset filetype=ascii\nwrite {raw} all\n.endc\n.end\n")
    if os.path.exists(raw):
        os.remove(raw)
    with open(os.path.join(folder, f"{stem}.spice.log"), "w") as out:
        subprocess.run(["ngspice", "-b", deck], stdout=out, stderr=subprocess.STDOUT)
    names = []
    with open(need_file(raw)) as data:
        for line in data:
            if line.startswith("Variables:"):
                break
        for line in data:
            if line.startswith("Values:"):
                break
            names.append(line.split()[1:])
        values = [float(line.split()[-1]) for line in data if line.strip()]
    if len(values) != len(names) or not names:
        raise Failed(f"{raw} is not a whole operating point")
    voltages = {name[2:-1]: value for (name, kind), value in zip(names, values) if kind == "voltage"}
    tie_names = {f"tie_{index}": name for index, name in enumerate(ties)}
    return voltages, tie_names


def split(resistors, voltages, supply, ties):
    # The path from the worst node to a source, each step along the resistor
    # that takes the most current away, so the drops along it add up to the
    # node's drop. Each step is charged to its layer or its via level.
    neighbours = defaultdict(list)
    for first, second, ohms in resistors:
        neighbours[first].append((second, ohms))
        neighbours[second].append((first, ohms))
    for index, nodes in enumerate(ties.values()):
        for node in nodes:
            neighbours[f"tie_{index}"].append((node, 1e-6))
            neighbours[node].append((f"tie_{index}", 1e-6))
    drop = {node: abs(value - supply) for node, value in voltages.items()}
    node = max(drop, key=drop.get)
    path = [node]
    while drop[node] > 1e-9:
        steps = [((drop[node] - drop[other]) / ohms, other) for other, ohms in neighbours[node] if other not in path]
        current, following = max(steps, default=(0, None))
        if current <= 0:
            raise Failed(f"the path from {path[0]} ends at {node}, {drop[node] * 1e3:.3f} mV short of a source")
        node = following
        path.append(node)
    if not NODE.match(node) or NODE.match(node)[1] != "m9":
        raise Failed(f"the path from {path[0]} ends at {node}, not on M9")

    levels = defaultdict(float)
    entry = {}
    for first, second in zip(path, path[1:]):
        upper = NODE.match(first)
        lower = NODE.match(second)
        if not upper or not lower:
            levels["macro"] += drop[first] - drop[second]
            continue
        a, b = upper[1].upper(), lower[1].upper()
        level = a if a == b else f"V{min(int(a[1]), int(b[1]))}"
        levels[level] += drop[first] - drop[second]
        entry.setdefault(a, (first, drop[first]))
    return path, levels, entry, drop


def place(node):
    match = NODE.match(node)
    return f"{match[1].upper()} ({int(match[2]) / 1000:.3f}, {int(match[3]) / 1000:.3f})" if match else node


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--signoff", required=True, help="the --out folder of a sign-off run with the ir check")
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--nets", nargs="+", default=["VSS", "VDD"])
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    need_file(arguments.db)
    drops = signoff_drops(arguments.signoff)
    powers = os.path.join(arguments.out, "powers.txt")
    total = write_powers(os.path.join(arguments.signoff, "power", "instances.tsv"), macro_powers(arguments.config), powers)
    lines = [f"database {arguments.db}", f"instance powers from {arguments.signoff}, {total * 1e3:.2f} mW", ""]

    for net in arguments.nets:
        if net not in drops:
            raise Failed(f"the sign-off run in {arguments.signoff} has no drop of {net}")
        supply = arguments.supply if net != "VSS" else 0.0
        router_log = run_router(arguments.db, net, powers, arguments.supply, arguments.out)
        worst = router_worst(os.path.join(arguments.out, f"{net}.voltage.csv"), supply)
        if abs(worst[0] - router_log) > DECK_TOLERANCE * router_log:
            raise Failed(f"{net}: the router reports {router_log * 1e3:.3f} mV and its pins {worst[0] * 1e3:.3f} mV")
        resistors, sinks, deck = read_deck(os.path.join(arguments.out, f"{net}.sp"))
        owners = {node: name for name, nodes in sinks.items() for node in nodes}

        # The deck as written must give the router's worst drop.
        voltages, _ = solve(deck, {}, arguments.out, f"{net}_router")
        router = split(resistors, voltages, supply, {})
        router_worst_drop = router[3][router[0][0]]
        if abs(router_worst_drop - worst[0]) > DECK_TOLERANCE * worst[0]:
            raise Failed(f"{net}: the deck solves to {router_worst_drop * 1e3:.3f} mV, the router to {worst[0] * 1e3:.3f} mV")

        # The sign-off joins the supply pins of a macro at one node, where the
        # router spreads its current along the macro's M4 bars.
        macros = {name: nodes for name, nodes in sinks.items() if len(nodes) > 1}
        voltages, tie_names = solve(deck, macros, arguments.out, f"{net}_joined")
        path, levels, entry, drop = split(resistors, voltages, supply, macros)
        joined_worst = drop[path[0]]
        owner = tie_names.get(path[0]) or owners.get(path[0], "no instance")
        at = owner if owner in macros else f"{owner} {place(path[0])}"

        signoff_pct, signoff_at = drops[net]
        lines += [
            net,
            f"  sign-off               {signoff_pct * arguments.supply * 10:7.3f} mV  {signoff_pct:6.3f}%  at {signoff_at}",
            f"  router                 {worst[0] * 1e3:7.3f} mV  {worst[0] / arguments.supply * 100:6.3f}%  "
            f"at {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f})",
            f"  router, macros joined  {joined_worst * 1e3:7.3f} mV  {joined_worst / arguments.supply * 100:6.3f}%  at {at}",
            "",
            "  drop along the path from the worst node to its source, in mV and as a share of that node's drop",
            "  level   router          macros joined   first node of the layer on the joined path, its drop",
        ]
        lowest = max(LEVELS.index(level) for level in list(levels) + list(router[1]) if level in LEVELS)
        for level in LEVELS[:lowest + 1] + (["macro"] if "macro" in levels else []):
            node, value = entry.get(level, (None, None))
            lines.append(f"  {level:6} {router[1][level] * 1e3:7.3f} {router[1][level] / router_worst_drop * 100:5.1f}%  "
                         f"{levels[level] * 1e3:7.3f} {levels[level] / joined_worst * 100:5.1f}%  "
                         + (f"{place(node)} {value * 1e3:.3f} mV" if node else ""))
        lines.append("")

    report = "\n".join(lines)
    open(os.path.join(arguments.out, "ir_layers.txt"), "w").write(report + "\n")
    print(report)


if __name__ == "__main__":
    try:
        main()
    except Failed as error:
        print(f"ir-layers: FAIL, {error}")
        sys.exit(1)
