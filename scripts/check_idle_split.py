#!/usr/bin/env python3
import filecmp
import hashlib
import json
import os
import re
import subprocess

from check_common import CannotRun, environment, main, need_file, netlist_copy, pnr, report
from check_idle_power import annotated_share, standard_cell_power

NAME = "check-idle-split"
RUNS = ("idle", "workload")

# Parts of the block. A gate's own power is its internal and leakage power.
# The switching power of its output net counts with the branch behind it.
TRUNK_PARTS = {"trunk_shared": "shared by unit and port gates", "trunk_unit": "to unit gates only",
               "trunk_port": "to port gates only"}
REST_PARTS = {"rest_free_registers": "registers on the free clock", "rest_gated_registers": "registers behind gates",
              "rest_other": "other cells", "rest_physical": "fill, tap and decap cells"}

# Parts agree with the block's own groups to within rounding.
TOLERANCE = 1e-4


class Finding(Exception):
    pass


# INPUTS OF THE IDLE-POWER CHECK
def saif_scope(path):
    # The instance path above the first NET block of a pin SAIF.
    names = []
    with open(need_file(path)) as saif:
        for line in saif:
            found = re.match(r"\(INSTANCE\s+(\S+)", line)
            if found:
                names.append(found.group(1))
            elif line.startswith("(NET"):
                break
    if not names:
        raise CannotRun(f"no instance path in {path}")
    return "/".join(names)


def check_inputs(check_work, netlist, work):
    for name in ["netlist.v"] + [f"{run}{suffix}" for run in RUNS for suffix in (".saif", "_power.txt")]:
        need_file(os.path.join(check_work, name))
    fresh = netlist_copy(netlist, os.path.join(work, "netlist.v"))
    if not filecmp.cmp(fresh, os.path.join(check_work, "netlist.v"), shallow=False):
        raise CannotRun(f"the activity in {check_work} is of another netlist than {netlist}; run check-idle-power first")
    result = os.path.join(os.path.dirname(check_work), "check-idle-power.log")
    lines = [line.strip() for line in open(need_file(result)) if re.match(r"(PASS|FAIL) check-idle-power ", line)]
    if not lines or "cannot run" in lines[-1]:
        raise CannotRun(f"no result of check-idle-power in {result}")
    return lines[-1]


# POWER BY PART
def part_power(path):
    # Sums of internal, switching and leakage power in watts over one part.
    entries = json.load(open(need_file(path)))
    if not isinstance(entries, list):
        raise CannotRun(f"{path} is not a list of instances")
    sums = {"cells": len(entries), "internal": 0.0, "switching": 0.0, "leakage": 0.0}
    for entry in entries:
        for key in ("internal", "switching", "leakage"):
            if key not in entry:
                raise CannotRun(f"{path}: {entry.get('name', '?')} has no {key} power")
            sums[key] += float(entry[key])
    return sums


def read_topology(path):
    topology = {"nets": [], "gates": {}, "sinks": {}, "cells": {}, "dead": []}
    for line in open(need_file(path)):
        words = line.split()
        if not words:
            continue
        if words[0] == "dbu":
            topology["dbu"] = int(words[1])
        elif words[0] == "net" and len(words) >= 5:
            topology["nets"].append({"name": words[1], "part": words[2], "loads": int(words[3]),
                                     "length": None if words[4] == "unrouted" else int(words[4]), "gates": words[5:]})
        elif words[0] == "gate" and len(words) == 8:
            topology["gates"][words[1]] = {"kind": words[2], "x": float(words[3]), "y": float(words[4]),
                                           "distance": float(words[5]), "depth": int(words[6]), "net": words[7]}
        elif words[0] == "sinks" and len(words) == 4:
            topology["sinks"][words[1]] = (int(words[2]), int(words[3]))
        elif words[0] == "cells" and len(words) == 3:
            topology["cells"][words[1]] = int(words[2])
        elif words[0] == "port" and len(words) == 2:
            topology["port"] = words[1]
        elif words[0] == "dead" and len(words) == 2:
            topology["dead"].append(words[1])
        else:
            raise CannotRun(f"unparsed line in {path}: {line.strip()}")
    for key in ("dbu", "port"):
        if key not in topology:
            raise CannotRun(f"no {key} line in {path}")
    return topology


def split_run(run, scope, layout, clock_tree_built, check_work, work):
    folder = os.path.join(work, run)
    log = os.path.join(work, f"{run}_split.log")
    status, text = pnr("scripts/clock_split.tcl", log, 600, {
        "POWER_DEF": layout, "POWER_SAIF": os.path.join(check_work, f"{run}.saif"), "POWER_SCOPE": scope,
        "POWER_REPORT": os.path.join(work, f"{run}_power.txt"), "CLOCK_TREE_BUILT": clock_tree_built,
        "SPLIT_DIR": folder})
    problems = re.findall(r"^problem: (.*)$", text, re.M)
    if problems:
        raise Finding("; ".join(problems))
    if status != 0:
        raise CannotRun(f"the clock split exited with {status}, log {log}")

    share = annotated_share(os.path.join(work, f"{run}_power.txt.annotation"))
    if share < 99.5:
        raise CannotRun(f"only {share:.1f}% of pins have activity in the {run} run")
    own, _ = standard_cell_power(os.path.join(work, f"{run}_power.txt"))
    checked, _ = standard_cell_power(os.path.join(check_work, f"{run}_power.txt"))
    if abs(own - checked) > TOLERANCE * checked:
        raise CannotRun(f"the {run} run gives {own:.4f} mW where check-idle-power gave {checked:.4f} mW, "
                        "so the layout or activity is not the check's")

    topology = read_topology(os.path.join(folder, "topology.txt"))
    power = {part: part_power(os.path.join(folder, f"{part}.json")) for part in topology["cells"]}
    groups = json.load(open(need_file(os.path.join(folder, "groups.json"))))
    try:
        block = sum(float(groups[group]["total"]) for group in ("Sequential", "Combinational", "Clock"))
        macro = float(groups["Macro"]["total"])
    except (KeyError, TypeError, ValueError):
        raise CannotRun(f"no power groups in {folder}/groups.json")
    return topology, power, block * 1000.0, macro * 1000.0


def total(sums):
    return sums["internal"] + sums["switching"] + sums["leakage"]


def gate_split(power, gates):
    # Power in milliwatts by part, each gate's switching power moved to its branch.
    parts = {}
    for part, sums in power.items():
        parts[part] = total(sums) * 1000.0
    for gate in gates:
        switching = power[f"gate_{gate}"]["switching"] * 1000.0
        parts[f"gate_{gate}"] -= switching
        parts[f"branch_{gate}"] += switching
    return parts


# REPORT
def judge(topology, runs, block, macro):
    gates = topology["gates"]
    if not gates:
        raise Finding("no clock gate found")
    for net in topology["nets"]:
        if net["loads"] and net["length"] is None:
            loads = f"{net['loads']} load" + ("s" if net["loads"] != 1 else "")
            raise Finding(f"clock net {net['name']} ({net['part']}) has {loads} and no routed wire")
    if not any(topology["cells"][part] for part in TRUNK_PARTS):
        raise Finding("no cell on the trunk from clk to the gates")
    if not topology["cells"].get("free"):
        raise Finding("no cell in the free tree")
    for gate in gates:
        if sum(topology["sinks"].get(f"branch_{gate}", (0, 0))) == 0:
            raise Finding(f"nothing is clocked behind gate {gate}")
    for run, parts in runs.items():
        required = {"trunk": TRUNK_PARTS, "free tree": ["free"]}
        for gate in gates:
            required[f"gate {gate}"] = [f"gate_{gate}"]
            required[f"branch behind {gate}"] = [f"branch_{gate}"]
        for label, names in required.items():
            # A branch of registers alone, with no buffer, draws nothing in
            # a run that never opens its gate (the configuration gate).
            closed_branch = label.startswith("branch") and \
                all(topology["cells"].get(name, 0) == 0 for name in names)
            if sum(parts[name] for name in names) <= 0.0 and not closed_branch:
                raise Finding(f"no power figure for the {label} in the {run} run")
        standard = sum(value for part, value in parts.items() if part != "macros")
        if abs(standard - block[run]) > TOLERANCE * block[run]:
            raise Finding(f"the parts add up to {standard:.4f} mW in the {run} run, the block to {block[run]:.4f} mW")
        if abs(parts["macros"] - macro[run]) > TOLERANCE * max(macro[run], 1e-9):
            raise Finding(f"the macros add up to {parts['macros']:.4f} mW in the {run} run, the group to {macro[run]:.4f} mW")


def wire(nets, dbu, keep):
    return sum(net["length"] or 0 for net in nets if keep(net)) / dbu


def table(topology, runs, cells, header):
    gates = topology["gates"]
    dbu = topology["dbu"]
    nets = topology["nets"]
    unit = [gate for gate in gates if gates[gate]["kind"] == "unit"]
    port = [gate for gate in gates if gates[gate]["kind"] == "port"]

    def power_cells(parts, run):
        return sum(runs[run][part] for part in parts)

    def row(label, parts, wire_um=None, count=None):
        count = sum(cells[part] for part in parts) if count is None else count
        if count == 0 and not wire_um:
            return f"{label:<34} {count:>7} {'none':>12}"
        figures = []
        for run in RUNS:
            value = power_cells(parts, run) * 1000.0
            block = sum(v for p, v in runs[run].items() if p != "macros") * 1000.0
            figures += [f"{value:12.3f}", f"{100.0 * value / block:6.1f}%"]
        wire_text = "" if wire_um is None else f"{wire_um:9.1f}"
        return f"{label:<34} {count:>7} {' '.join(figures)} {wire_text}".rstrip()

    trunk_parts = list(TRUNK_PARTS)
    branch_parts = [f"branch_{gate}" for gate in gates]
    gate_parts = [f"gate_{gate}" for gate in gates]
    rest_parts = list(REST_PARTS)
    trunk_wire = wire(nets, dbu, lambda net: net["part"] in TRUNK_PARTS)
    lines = header + ["",
                      f"{'part':<34} {'cells':>7} {'idle uW':>12} {'share':>7} {'workload uW':>12} {'share':>7} {'wire um':>9}",
                      row("ungated trunk", trunk_parts, trunk_wire)]
    for part, label in TRUNK_PARTS.items():
        lines.append(row(f"  {label}", [part], wire(nets, dbu, lambda net, part=part: net["part"] == part)))
    lines.append(row("free tree", ["free"], wire(nets, dbu, lambda net: net["part"] == "free")))
    lines.append(row("clock gates", gate_parts))
    lines.append(row("gated branches", branch_parts, wire(nets, dbu, lambda net: net["part"].startswith("branch_"))))
    for gate in gates:
        lines.append(row(f"  behind {gate}", [f"branch_{gate}"],
                         wire(nets, dbu, lambda net, gate=gate: net["part"] == f"branch_{gate}")))
    # Fill, tap and decap cells are counted only where they draw power.
    physical = [part for part in rest_parts if part == "rest_physical" and not any(runs[run][part] for run in RUNS)]
    shown = [part for part in rest_parts if part not in physical]
    every = trunk_parts + ["free"] + gate_parts + branch_parts + rest_parts
    lines.append(row("rest of the block", rest_parts, count=sum(cells[part] for part in shown)))
    for part in shown:
        lines.append(row(f"  {REST_PARTS[part]}", [part]))
    lines.append(row("total, standard cells", every, count=sum(cells[part] for part in every if part not in physical)))

    to_unit = wire(nets, dbu, lambda net: net["part"] in TRUNK_PARTS and set(net["gates"]) & set(unit))
    to_port = wire(nets, dbu, lambda net: net["part"] in TRUNK_PARTS and set(net["gates"]) & set(port))
    port_net = next(net for net in nets if net["name"] == topology["port"])
    lines += ["",
              f"{'clock wire':<34} {'um':>9}",
              f"{'trunk to the unit gates':<34} {to_unit:9.1f}",
              f"{'trunk to the port gates':<34} {to_port:9.1f}",
              f"{'trunk, both together':<34} {trunk_wire:9.1f}",
              f"{'free tree':<34} {wire(nets, dbu, lambda net: net['part'] == 'free'):9.1f}",
              "",
              "Each net is counted whole in every row that it leads to. The trunk includes the clk port net "
              f"({port_net['name']}, {(port_net['length'] or 0) / dbu:.1f} um), whose switching power is the driver's "
              "outside the block and counts in no figure here, as in check-idle-power."]
    if physical:
        lines.append(f"The {cells['rest_physical']:,} fill, tap and decap cells draw no power in either run and are "
                     "left out of the cell counts.")
    if topology["dead"]:
        lines.append(f"Free clock cells that drive nothing: {', '.join(topology['dead'])}.")

    lines += ["",
              f"{'gate':<18} {'kind':<5} {'x':>7} {'y':>7} {'to clk':>7} {'trunk':>6} {'own':>7} {'path':>7} "
              f"{'regs':>6} {'macros':>6} {'branch':>8} {'gate, idle':>11} {'workload':>9}",
              f"{'':<18} {'':<5} {'um':>7} {'um':>7} {'um':>7} {'cells':>6} {'wire um':>7} {'wire um':>7} "
              f"{'':>6} {'':>6} {'wire um':>8} {'uW':>11} {'uW':>9}"]
    for gate, place in gates.items():
        own = wire(nets, dbu, lambda net: net["part"] in TRUNK_PARTS and net["gates"] == [gate])
        path = wire(nets, dbu, lambda net: net["part"] in TRUNK_PARTS and gate in net["gates"])
        registers, macros = topology["sinks"][f"branch_{gate}"]
        branch = wire(nets, dbu, lambda net: net["part"] == f"branch_{gate}")
        lines.append(f"{gate:<18} {place['kind']:<5} {place['x']:7.1f} {place['y']:7.1f} {place['distance']:7.1f} "
                     f"{place['depth']:6d} {own:7.1f} {path:7.1f} {registers:6d} {macros:6d} {branch:8.1f} "
                     f"{runs['idle'][f'gate_{gate}'] * 1000.0:11.3f} {runs['workload'][f'gate_{gate}'] * 1000.0:9.3f}")
    lines += ["",
              "A gate's own power is its internal and leakage power. The switching power of its output net counts "
              "with the branch behind it. The distance to the clk pin is the straight line between the pin centres. "
              "Trunk cells are the buffers between the port and the gate. The own wire is that of the trunk nets "
              "that lead to this gate alone, the path wire that of every trunk net on its way from the port."]
    return lines


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        changed = subprocess.run(["git", "status", "--porcelain", "--", "scripts"], capture_output=True, text=True,
                                 check=True)
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return head.stdout.strip() + (" with uncommitted changes" if changed.stdout.strip() else "")


def body():
    work = environment("CHECK_WORK")
    netlist = environment("NETLIST")
    check_work = os.path.join(environment("CHECKS_DIR"), "check-idle-power")
    os.makedirs(work, exist_ok=True)
    stage = os.path.dirname(netlist)
    layout = need_file(os.path.join(stage, "owasco_btb.def"))
    result = check_inputs(check_work, netlist, work)

    topologies = {}
    runs = {}
    block = {}
    macro = {}
    try:
        for run in RUNS:
            scope = saif_scope(os.path.join(check_work, f"{run}.saif"))
            topology, power, block[run], macro[run] = split_run(
                run, scope, layout, "0" if stage.endswith("place") else "1", check_work, work)
            topologies[run] = topology
            runs[run] = gate_split(power, topology["gates"])
            cells = {part: sums["cells"] for part, sums in power.items()}
        topology = topologies["idle"]
        if open(os.path.join(work, "idle", "topology.txt")).read() != \
                open(os.path.join(work, "workload", "topology.txt")).read():
            raise CannotRun("the idle and workload runs found different clock parts")
        judge(topology, runs, block, macro)
    except Finding as finding:
        return report(NAME, False, "-", str(finding))

    digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
    header = [f"Clock power and wire by part, {stage} (netlist and layout), layout sha256 {digest[:12]}, "
              f"scripts at {commit()}",
              f"Activity and power analysis of check-idle-power: {result}"]
    lines = table(topology, runs, cells, header)
    output = os.path.join(work, "split.txt")
    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    def power_of(run, parts):
        return sum(runs[run][part] for part in parts)

    gates = topology["gates"]
    dbu = topology["dbu"]
    figure = "; ".join(
        f"{run} {block[run]:.3f} mW: trunk {power_of(run, TRUNK_PARTS):.4f}, free tree {power_of(run, ['free']):.4f}, "
        f"gates {power_of(run, [f'gate_{gate}' for gate in gates]):.4f}, branches "
        f"{power_of(run, [f'branch_{gate}' for gate in gates]):.4f}, rest {power_of(run, REST_PARTS):.4f}" for run in RUNS)
    trunk_wire = wire(topology["nets"], dbu, lambda net: net["part"] in TRUNK_PARTS)
    free_wire = wire(topology["nets"], dbu, lambda net: net["part"] == "free")
    branch_wire = wire(topology["nets"], dbu, lambda net: net["part"].startswith("branch_"))
    return report(NAME, True, f"{figure}; clock wire trunk {trunk_wire:.1f} um, free tree {free_wire:.1f} um, "
                              f"branches {branch_wire:.1f} um; table in {output}")


if __name__ == "__main__":
    main(NAME, body)
