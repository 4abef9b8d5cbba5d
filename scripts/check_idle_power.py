#!/usr/bin/env python3
import os
import re

from check_common import MACRO_MODELS, CannotRun, bench_files, case_lines, cell_models, design_description, environment, \
    main, need_file, netlist_copy, pnr, report, simulate

NAME = "check-idle-power"

# Both windows open after the sweep, whose readies rise near cycle 262 in
# either run, and the workload's window runs to the end of its traffic.
IDLE_FROM = 400
IDLE_CYCLES = 2000
WORKLOAD_FROM_PS = 500_000


# SAIF FILES
def saif_tree(path):
    # Nested lists of atoms; an escaped character keeps its backslash.
    tokens = re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", open(need_file(path)).read())
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not stack[0] or stack[0][0][0] != "SAIFILE":
        raise CannotRun(f"{path} is not a SAIF file")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def net_activity(path, scope):
    # Returns the duration and {net: "(T0 ..) (T1 ..) ..."} of the scope's own nets.
    node = saif_tree(path)
    duration = next(item[1] for item in node if isinstance(item, list) and item[0] == "DURATION")
    for name in scope.split("/"):
        node = next((item for item in node if isinstance(item, list) and item[:2] == ["INSTANCE", name]), None)
        if node is None:
            raise CannotRun(f"{path} has no instance {name} of {scope}")
    nets = {}
    for block in (item for item in node if isinstance(item, list) and item[0] == "NET"):
        for entry in block[1:]:
            nets[unescape(entry[0])] = " ".join("(" + " ".join(part) + ")" for part in entry[1:])
    return duration, nets


def pin_saif(source, scope, layout, destination):
    # The simulator writes nets, and the power analysis reads pins, so each
    # net's activity is copied to the pins that the layout connects to it.
    # Instance names that hold an escaped "/" are escaped once more, which
    # is the form in which the analysis finds them.
    duration, nets = net_activity(source, scope)
    pins = {}
    inside = False
    statement = ""
    for line in open(need_file(layout)):
        if line.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        statement += line
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        activity = nets.get(words[1].replace("\\", ""))
        if activity is None:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:])):
            if instance != "PIN":
                pins.setdefault(instance, []).append((pin, activity))
    if not pins:
        raise CannotRun(f"no net of {layout} has activity in {source}")
    with open(destination, "w") as out:
        out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                  f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        for name in scope.split("/"):
            out.write(f"(INSTANCE {escape(name)}\n")
        out.write("(NET\n")
        for net, activity in nets.items():
            out.write(f"({escape(net)} {activity})\n")
        out.write(")\n")
        for instance, entries in pins.items():
            out.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            out.writelines(f"({escape(pin)} {activity})\n" for pin, activity in entries)
            out.write(")\n)\n")
        out.write(")\n" * len(scope.split("/")) + ")\n")
    return len(nets), len(pins)


# POWER REPORT
def standard_cell_power(report_path):
    # Sum of the sequential, combinational and clock groups, in milliwatts,
    # which leaves out the macros.
    groups = {}
    for line in open(need_file(report_path)):
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[words[0]] = float(words[4]) * 1000.0
    if not {"Sequential", "Combinational", "Clock", "Macro"} <= set(groups):
        raise CannotRun(f"no power groups in {report_path}")
    return groups["Sequential"] + groups["Combinational"] + groups["Clock"], groups


def annotated_share(path):
    text = open(need_file(path)).read()
    found = re.search(r"saif\s+(\d+)\s+unannotated\s+(\d+)", text)
    if not found:
        raise CannotRun(f"no annotation summary in {path}")
    annotated, missing = int(found.group(1)), int(found.group(2))
    return 100.0 * annotated / max(annotated + missing, 1)


def clock_period_ns():
    clocks = [clock for clock in design_description()["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise CannotRun(f"the design description gives {len(clocks)} clocks on port clk")
    return float(clocks[0]["period_ns"])


def body():
    work = environment("CHECK_WORK")
    netlist = environment("NETLIST")
    limit = float(environment("IDLE_POWER_MAX_PERCENT"))
    os.makedirs(work, exist_ok=True)

    # NETLIST AND ITS LAYOUT
    # The activity is copied onto the layout of the same stage, whose nets
    # and instances the netlist shares.
    stage = os.path.dirname(netlist)
    layout = need_file(os.path.join(stage, "owasco_btb.def"))
    edits = []
    case = os.environ.get("CHECK_CASE", "")
    for words in case_lines(case) if case else []:
        if words[0] != "tie" or len(words) != 4:
            raise CannotRun(f"unknown case line: {' '.join(words)}")
        edits.append(("glob:" + words[1], words[2], words[3]))
    copy = netlist_copy(netlist, os.path.join(work, "netlist.v"), edits)
    cells = cell_models(environment("CHECKS_DIR"))
    design = [copy, "tests/bench/netlist_top.sv"] + MACRO_MODELS

    # ACTIVITY
    # Both runs use the design's clock period, so that toggle rates and
    # power are those of its speed grade.
    period_ns = clock_period_ns()
    period = f"+period_ns={period_ns:g}"
    runs = {}
    output = simulate(design + ["tests/bench/idle_bench.sv"], "idle_bench", os.path.join(work, "idle.log"),
                      timeout=300, gate=True, cells=cells, plusargs=[f"+idle_from={IDLE_FROM}", f"+idle_cycles={IDLE_CYCLES}", period],
                      activity=os.path.join(work, "idle_nets.saif"), activity_scope="idle_bench.dut.u_netlist",
                      activity_from_ps=IDLE_FROM * period_ns * 1000)
    if not re.search(r"^IDLE \d+ \d+$", output, re.M) or "NOT READY" in output:
        raise CannotRun(f"the idle bench did not reach its window, log {work}/idle.log")
    runs["idle"] = "idle_bench/dut/u_netlist"
    output = simulate(design + bench_files(), "owasco_btb_tb",
                      os.path.join(work, "workload.log"), timeout=600, gate=True, cells=cells, plusargs=["+test=workload", period],
                      activity=os.path.join(work, "workload_nets.saif"), activity_scope="owasco_btb_tb.dut.u_netlist",
                      activity_from_ps=WORKLOAD_FROM_PS, judge_exit=False)
    if not re.search(r"^BENCH PASS$", output, re.M) or re.search(r"^BENCH FAIL", output, re.M):
        return report(NAME, False, "-", f"the workload run fails on the netlist, log {work}/workload.log")
    runs["workload"] = "owasco_btb_tb/dut/u_netlist"

    # POWER AT THE TYPICAL CORNER
    power = {}
    for run, scope in runs.items():
        pins = os.path.join(work, f"{run}.saif")
        pin_saif(os.path.join(work, f"{run}_nets.saif"), scope, layout, pins)
        result = os.path.join(work, f"{run}_power.txt")
        status, text = pnr("scripts/check_power.tcl", os.path.join(work, f"{run}_power.log"), 600, {
            "POWER_DEF": layout, "POWER_SAIF": pins, "POWER_SCOPE": scope,
            "POWER_REPORT": result, "CLOCK_TREE_BUILT": "0" if stage.endswith("place") else "1"})
        if status != 0:
            raise CannotRun(f"power analysis exited with {status}, log {work}/{run}_power.log")
        share = annotated_share(result + ".annotation")
        if share < 99.5:
            raise CannotRun(f"only {share:.1f}% of pins have activity in the {run} run")
        power[run], _ = standard_cell_power(result)
        parasitics = re.search(r"^parasitics (\w+)", text, re.M)

    ratio = 100.0 * power["idle"] / power["workload"]
    parasitics = parasitics.group(1) if parasitics else "unknown"
    figure = (f"{ratio:.1f}% (limit {limit:g}%; clock {period_ns:g} ns; standard cells idle {power['idle']:.3f} mW, workload "
              f"{power['workload']:.3f} mW, typical corner, parasitics {parasitics}, {os.path.basename(stage)} netlist)")
    return report(NAME, ratio <= limit, figure, "idle power above the limit")


if __name__ == "__main__":
    main(NAME, body)
