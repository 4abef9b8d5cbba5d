import fnmatch
import glob
import json
import os
import re
import shlex
import subprocess
import sys

TOP = "owasco_btb"
MACRO_MODELS = [
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeram7_256x32.sv",
    "rtl/macros/fakeram7_128x64.sv",
]


class CannotRun(Exception):
    pass


# RESULT LINE
def report(name, ok, figure, reason=""):
    if ok:
        print(f"PASS {name} {figure}")
        return 0
    print(f"FAIL {name} {figure} {reason}".rstrip())
    return 1


def main(name, body):
    try:
        status = body()
    except CannotRun as error:
        status = report(name, False, "-", f"cannot run: {error}")
    sys.exit(status)


def environment(variable):
    value = os.environ.get(variable, "")
    if not value:
        raise CannotRun(f"{variable} is not set")
    return value


def need_file(path):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"missing file {path or '(none given)'}")
    return path


# COMMANDS
def run(command, log, timeout, env=None):
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    merged = dict(os.environ, **(env or {}))
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=merged)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"time-out after {timeout} s, log {log}")
        except OSError as error:
            raise CannotRun(f"{command[0]}: {error.strerror}")
    with open(log) as text:
        return done.returncode, text.read()


def simulate(files, top, log, timeout, gate=False, cells=None, plusargs=(),
             activity=None, activity_scope=None, activity_from_ps=None, judge_exit=True):
    command = shlex.split(environment("SIM"))
    command += ["--top", top, "--threads", os.environ.get("CHECK_THREADS", "4")]
    if cells:
        command += ["--cells", cells]
    if gate:
        command.append("--gate")
    if activity:
        command += ["--activity", activity, "--activity-scope", activity_scope]
        if activity_from_ps is not None:
            command += ["--activity-from", str(int(activity_from_ps))]
    command += list(files) + list(plusargs)
    status, text = run(command, log, timeout)
    if status != 0 and judge_exit:
        tail = text.strip().splitlines()[-1:] or ["no output"]
        raise CannotRun(f"simulation exited with {status} ({tail[0].strip()}), log {log}")
    return text


def pnr(script, log, timeout, env):
    command = shlex.split(environment("PNR")) + [script]
    return run(command, log, timeout, env)


# SOURCES
# DESIGN_JSON names the design description of a patched copy, which lists
# that copy's RTL and bench with their paths from the project root.
def design_description():
    with open(need_file(os.environ.get("DESIGN_JSON") or "design.json")) as design:
        return json.load(design)


def rtl_files():
    return design_description()["files"] + MACRO_MODELS


def bench_files():
    return design_description()["bench"]["files"]


def top_file(files):
    for name in files:
        if os.path.basename(name) == f"{TOP}.sv":
            return name
    raise CannotRun(f"no {TOP}.sv in the design description")


def case_lines(path):
    lines = []
    for raw in open(need_file(path)):
        words = raw.split("#", 1)[0].split()
        if words:
            lines.append(words)
    return lines


def rename_top(source, destination, new_name):
    text = open(need_file(source)).read()
    renamed, count = re.subn(rf"^module\s+{TOP}\b", f"module {new_name}", text, flags=re.M)
    if count != 1:
        raise CannotRun(f"no module {TOP} in {source}")
    with open(destination, "w") as out:
        out.write(renamed)


def rtl_with_case(work, case):
    # A case file for an RTL check is a module named owasco_btb that wraps
    # the real top, renamed owasco_btb_core in a run-time copy.
    files = rtl_files()
    if not case:
        return files
    core = os.path.join(work, "owasco_btb_core.sv")
    top = top_file(files)
    rename_top(top, core, "owasco_btb_core")
    return [core if name == top else name for name in files] + [need_file(case)]


# CELL MODELS
def cell_models(work):
    # The kit ships simulation models for RVT cells only. A run-time copy
    # renamed for LVT and SLVT serves the other flavours, since their logic
    # is the same. Each primitive is written once.
    kit = os.path.join(environment("PLATFORM_DIR"), "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not sources:
        raise CannotRun(f"no cell models in {kit}")
    destination = os.path.join(work, "cells.v")
    if os.path.isfile(destination) and all(os.path.getmtime(destination) > os.path.getmtime(s) for s in sources):
        return destination
    primitives = {}
    modules = []
    for source in sources:
        text = open(source).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += [m.group(0) for m in re.finditer(r"^module\s+\w+.*?^endmodule", text, re.S | re.M)]
    physical = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
    os.makedirs(work, exist_ok=True)
    with open(destination, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for flavour in ("R", "L", "SL"):
            for text in modules:
                out.write("`celldefine\n" + text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n`endcelldefine\n\n")
            for name in physical:
                out.write(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n\n")
    return destination


# NETLIST COPIES
def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def netlist_instances(text):
    # Yields (cell, instance, start, end) for each cell instance of a flat netlist.
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        yield match.group(1), plain_name(match.group(2)), match.start(3), match.end(3)


def tie_pins(text, edits):
    # edits: list of (instance, pin, value). An instance given as "glob:PATTERN"
    # is matched as a pattern, else by its exact name. Each must match.
    hits = [0] * len(edits)
    pieces = []
    last = 0
    for _, instance, start, end in netlist_instances(text):
        body = text[start:end]
        for index, (pattern, pin, value) in enumerate(edits):
            if pattern.startswith("glob:"):
                matched = fnmatch.fnmatchcase(instance, pattern[5:])
            else:
                matched = instance == pattern
            if matched:
                body, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}(1'b{value})", body)
                hits[index] += count
        pieces += [text[last:start], body]
        last = end
    pieces.append(text[last:])
    for (pattern, pin, _), count in zip(edits, hits):
        if count == 0:
            raise CannotRun(f"case edit matches nothing: {pattern} {pin}")
    return "".join(pieces)


def netlist_copy(source, destination, edits=()):
    text = open(need_file(source)).read()
    text, count = re.subn(rf"^module\s+{TOP}\s*\(", f"module {TOP}_netlist (", text, flags=re.M)
    if count != 1:
        raise CannotRun(f"no module {TOP} in {source}")
    if edits:
        text = tie_pins(text, list(edits))
    with open(destination, "w") as out:
        out.write(text)
    return destination
