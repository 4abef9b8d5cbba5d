#!/usr/bin/env python3
import os

from check_common import CannotRun, case_lines, environment, main, need_file, report, run

NAME = "check-net-functions"
AID = os.path.join(os.path.dirname(os.path.abspath(__file__)), "net_functions.py")


# KNOWN ANSWERS
def read_case(path):
    case = {"source": [], "show": [], "find": [], "pairs": [], "expect": [], "outside": []}
    for words in case_lines(path):
        keyword, rest = words[0], words[1:]
        if keyword == "pairs" and not rest:
            case["pairs"] = ["--pairs"]
        elif keyword in ("find", "expect") and rest:
            case[keyword].append(" ".join(rest))
        elif keyword in ("source", "show", "outside") and rest:
            case[keyword] += rest
        else:
            raise CannotRun(f"unknown case line: {' '.join(words)}")
    for keyword in ("source", "expect", "outside"):
        if not case[keyword]:
            raise CannotRun(f"no {keyword} line in {path}")
    return case


def body():
    netlist = need_file(environment("NET_FUNCTIONS_NETLIST"))
    case = read_case(environment("NET_FUNCTIONS_CASE"))
    work = environment("CHECK_WORK")
    base = ["python3", AID, "--netlist", netlist, "--liberty", *environment("LIB_FILES").split(),
            "--source", *case["source"]]

    # ANSWERS
    queries = (["--show", *case["show"]] if case["show"] else []) + case["pairs"]
    for target in case["find"]:
        queries += ["--find", target]
    status, text = run(base + queries, os.path.join(work, "answers.log"), 120)
    if status != 0:
        last = (text.strip().splitlines() or ["no output"])[-1]
        raise CannotRun(f"the aid exited with {status} ({last})")
    printed = {" ".join(line.split()) for line in text.splitlines()}
    missing = [line for line in case["expect"] if line not in printed]
    for line in case["expect"]:
        print(f"{'missing' if line in missing else 'met':8} {line}")

    # OUTSIDE THE CONE
    accepted = []
    for net in case["outside"]:
        status, text = run(base + ["--show", net], os.path.join(work, "outside.log"), 120)
        last = (text.strip().splitlines() or ["no output"])[-1]
        print(f"outside  {net}: exit {status}, {last}")
        if status == 0 or f"{net} is not in the cone of the sources" not in last:
            accepted.append(net)

    figure = (f"{len(case['expect']) - len(missing)} of {len(case['expect'])} answers met, "
              f"{len(case['outside']) - len(accepted)} of {len(case['outside'])} nets outside the cone refused")
    reasons = [f"missing '{line}'" for line in missing[:1]] + [f"{net} not refused" for net in accepted[:1]]
    return report(NAME, not missing and not accepted, figure, ", ".join(reasons))


if __name__ == "__main__":
    main(NAME, body)
