#!/usr/bin/env python3
import os
import re

from check_common import CannotRun, cell_models, environment, main, report, rtl_with_case, simulate

NAME = "check-latency"
HITS = 4


def body():
    work = environment("CHECK_WORK")
    limit = int(environment("LATENCY_MAX_CYCLES"))
    os.makedirs(work, exist_ok=True)
    files = rtl_with_case(work, os.environ.get("CHECK_CASE", "")) + ["tests/bench/latency_bench.sv"]
    output = simulate(files, "latency_bench", os.path.join(work, "simulation.log"), timeout=120,
                      cells=cell_models(environment("CHECKS_DIR")))
    if not re.search(r"^END ", output, re.M):
        raise CannotRun(f"the bench did not finish, log {work}/simulation.log")

    # PREDICTIONS
    faults = []
    waits = []
    for accepted, predicted in re.findall(r"^PREDICTION accepted (-?\d+) predicted (\d+)", output, re.M):
        if int(accepted) < 0:
            faults.append(f"prediction in cycle {predicted} without a lookup")
        else:
            waits.append(int(predicted) - int(accepted))
    lookups = re.search(r"^END \d+ predictions (\d+) lookups (\d+)", output, re.M)
    if lookups.group(1) != lookups.group(2):
        faults.append(f"{lookups.group(2)} lookups got {lookups.group(1)} predictions")

    # FIRST PREFETCH OF EACH TIMED HIT
    # A hit whose base line never shows on pf0 counts as an unbounded wait.
    prefetch_waits = []
    recorded = 0
    for predicted, first, lines in re.findall(r"^PREFETCH predicted (\d+) base \S+ first (-?\d+) lines (\d+)", output, re.M):
        prefetch_waits.append(int(first) - int(predicted) if int(first) >= 0 else None)
        recorded += int(lines) > 1
    if len(prefetch_waits) < HITS:
        faults.append(f"{len(prefetch_waits)} timed hits of {HITS}")
    if recorded < len(prefetch_waits):
        faults.append(f"only {recorded} of {len(prefetch_waits)} hits expanded a recorded footprint")

    worst = max(waits) if waits else None
    known = [wait for wait in prefetch_waits if wait is not None]
    worst_prefetch = "never" if None in prefetch_waits else (max(known) if known else None)
    if worst is None or worst > limit:
        faults.append(f"prediction latency {worst} cycles")
    if worst_prefetch is None or worst_prefetch == "never" or worst_prefetch > limit:
        faults.append(f"first-prefetch latency {worst_prefetch} cycles")
    figure = (f"prediction {worst} cycles over {len(waits)} lookups, first prefetch {worst_prefetch} cycles "
              f"over {len(prefetch_waits)} hits with footprints (limit {limit} each)")
    return report(NAME, not faults, figure, "; ".join(faults))


if __name__ == "__main__":
    main(NAME, body)
