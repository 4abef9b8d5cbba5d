#!/usr/bin/env python3
import os
import re

from check_common import MACRO_MODELS, CannotRun, cell_models, environment, main, netlist_copy, report, \
    rtl_with_case, simulate

NAME = "check-reset-x"
READIES = {"fetch_req_ready", "be_ready"}
CONTROLS = READIES | {"fetch_pred_valid", "fetch_pred_hit", "l1i_pf0_valid", "l1i_pf1_valid"}
OUTPUTS = {"fetch_pred_type", "fetch_pred_offset", "fetch_pred_target", "l1i_pf0_addr", "l1i_pf1_addr", "scan_out"}
SWEEP_SETS = 256


def body():
    work = environment("CHECK_WORK")
    case = os.environ.get("CHECK_CASE", "")
    on_netlist = os.environ.get("RESET_X_NETLIST", "") == "1"
    os.makedirs(work, exist_ok=True)
    cells = cell_models(environment("CHECKS_DIR"))

    # SOURCES
    if on_netlist:
        if case:
            raise CannotRun("the bad inputs of this check are RTL wrappers")
        copy = netlist_copy(environment("NETLIST"), os.path.join(work, "netlist.v"))
        files = [copy, "tests/bench/netlist_top.sv"] + MACRO_MODELS
    else:
        files = rtl_with_case(work, case)
    files.append("tests/bench/reset_x_bench.sv")
    output = simulate(files, "reset_x_bench", os.path.join(work, "simulation.log"), timeout=120,
                      gate=on_netlist, cells=cells)

    # BENCH LINES
    reset = re.search(r"^RESET (\d+) (\d+)$", output, re.M)
    end = re.search(r"^END (\d+)$", output, re.M)
    traffic = re.search(r"^TRAFFIC (.*)$", output, re.M)
    if not (reset and end and traffic):
        raise CannotRun(f"the bench did not finish, log {work}/simulation.log")
    start, length = int(reset.group(1)), int(reset.group(2))
    last = int(end.group(1))
    counts = dict(zip(traffic.group(1).split()[::2], map(int, traffic.group(1).split()[1::2])))
    unknown = {}
    for line in output.splitlines():
        if line.startswith("X "):
            words = line.split()
            unknown[int(words[1])] = set(words[2:])

    # WINDOWS
    # From the reset timeline of the interface note: with rst_n low in
    # cycles r to r+N-1 the readies are loaded low at the end of r+1, every
    # register is cleared at the end of r+2, and the sweep writes its last
    # set in r+N+257.
    ready_from = start + 2
    control_from = start + 3
    sweep_end = start + length + 1 + SWEEP_SETS
    faults = []
    for cycle in sorted(unknown):
        names = unknown[cycle]
        # The chain ends show flop contents, which hold no defined value in
        # functional operation, so the netlist's scan_out is not judged.
        if on_netlist:
            names = names - {"scan_out"}
        late = (names & READIES if cycle >= ready_from else set()) | \
               (names & CONTROLS if cycle >= control_from else set()) | \
               (names if cycle > sweep_end else set())
        if late:
            faults.append(f"cycle r+{cycle - start}: {' '.join(sorted(late))}")
    def known_from(group):
        cycles = [cycle for cycle, names in unknown.items() if names & group]
        return max(cycles) + 1 - start if cycles else 0
    judged = CONTROLS | OUTPUTS if not on_netlist else (CONTROLS | OUTPUTS) - {"scan_out"}
    expected = {"lookups": 20, "hits": 2, "packets": 3, "fills": 1, "prefetches": 1}
    short = [key for key, least in expected.items() if counts.get(key, 0) < least]
    if counts.get("predictions") != counts.get("lookups"):
        short.append("predictions")
    if re.search(r"^WATCHDOG", output, re.M):
        short.append("handshakes (the bench stopped at its watchdog)")
    if short:
        faults.append(f"traffic after the sweep fell short in {', '.join(short)}")

    view = "netlist" if on_netlist else "RTL"
    figure = (f"{view}: readies known from r+{known_from(READIES)}, other controls from r+{known_from(CONTROLS - READIES)}, "
              f"every output from r+{known_from(judged)} (limits r+2, r+3, r+{sweep_end + 1 - start}); "
              f"N={length}, run to r+{last - start} with {counts.get('lookups')} lookups, {counts.get('hits')} hits, "
              f"{counts.get('prefetches')} prefetches")
    return report(NAME, not faults, figure, "; ".join(faults[:3]) + (f" and {len(faults) - 3} more" if len(faults) > 3 else ""))


if __name__ == "__main__":
    main(NAME, body)
