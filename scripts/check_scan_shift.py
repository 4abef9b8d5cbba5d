#!/usr/bin/env python3
import os
import re
from collections import Counter

from check_common import MACRO_MODELS, CannotRun, cell_models, environment, main, need_file, netlist_copy, \
    netlist_instances, report, simulate, case_lines

NAME = "check-scan-shift"
CHAINS = 8
EXTRA_CYCLES = 64


# CHAIN RECORD
def read_chains(path, dropped):
    # Lines "chain position instance inversions" and "chain end scan_out[k] inversions".
    chains = {k: {"flops": [], "inversions": 0, "end": None} for k in range(CHAINS)}
    for number, raw in enumerate(open(need_file(path)), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 4 or not words[0].isdigit() or int(words[0]) not in chains:
            raise CannotRun(f"{path}:{number}: unreadable chain record")
        chain = chains[int(words[0])]
        if words[1] == "end":
            chain["end"] = words[2]
            chain["inversions"] += int(words[3])
        elif (int(words[0]), int(words[1])) in dropped:
            continue
        else:
            chain["flops"].append(words[2])
            chain["inversions"] += int(words[3])
    return chains


def chain_member(path, chain, position):
    for raw in open(need_file(path)):
        words = raw.split()
        if len(words) == 4 and words[0] == str(chain) and words[1] == str(position):
            return words[2]
    raise CannotRun(f"case names chain {chain} position {position}, which the record lacks")


# SHIFT RESULT
def compare(lines, length, parity, chain):
    # Chain k in cycle t shows the bit driven in cycle t - length, inverted
    # when the chain holds an odd number of inversions (each SDFH stage
    # drives the next from QN).
    bit = 7 - chain
    driven = [line[0][bit] for line in lines]
    seen = [line[1][bit] for line in lines]
    flip = {"0": "1", "1": "0"}
    expected = [flip[b] if parity else b for b in driven]
    checked = range(length, len(lines))
    unknown = [t for t in checked if seen[t] not in "01"]
    wrong = [t for t in checked if seen[t] in "01" and seen[t] != expected[t - length]]
    if not unknown and not wrong:
        return None
    # Look for the lag and polarity that the chain really shows, to name the fault.
    found = "matches no lag"
    for lag in range(1, len(lines) - 16):
        tail = [seen[t] for t in range(lag, len(lines))]
        if tail == expected[:len(tail)]:
            found = f"shows a lag of {lag}"
            break
        if tail == [flip[b] for b in expected[:len(tail)]]:
            found = f"shows a lag of {lag} with the other polarity"
            break
    if unknown:
        return f"chain {chain}: scan_out unknown in {len(unknown)} checked cycles from cycle {unknown[0]}, {found}"
    return f"chain {chain}: {len(wrong)} wrong bits from cycle {wrong[0]}, recorded length {length}, {found}"


def body():
    netlist = environment("NETLIST")
    record = environment("CHAINS")
    work = environment("CHECK_WORK")
    case = os.environ.get("CHECK_CASE", "")
    os.makedirs(work, exist_ok=True)

    # CASE EDITS
    ties = []
    dropped = set()
    for words in case_lines(case) if case else []:
        if words[0] == "tie" and len(words) == 4:
            ties.append(("glob:" + words[1], words[2], words[3]))
        elif words[0] == "tie-chain" and len(words) == 5:
            ties.append((chain_member(record, words[1], words[2]), words[3], words[4]))
        elif words[0] == "drop-record" and len(words) == 3:
            dropped.add((int(words[1]), int(words[2])))
        else:
            raise CannotRun(f"unknown case line: {' '.join(words)}")

    # FLOPS IN THE NETLIST
    copy = netlist_copy(netlist, os.path.join(work, "netlist.v"), ties)
    text = open(copy).read()
    scan_flops = set()
    plain_flops = []
    for cell, instance, _, _ in netlist_instances(text):
        if cell.startswith("SDF"):
            scan_flops.add(instance)
        elif re.match(r"(DFF|DHL|DLL)", cell):
            plain_flops.append(instance)
    if not scan_flops:
        raise CannotRun(f"no scan flops in {netlist}")

    chains = read_chains(record, dropped)
    faults = []
    on_chains = [name for chain in chains.values() for name in chain["flops"]]
    missing = sorted(scan_flops - set(on_chains))
    unknown = sorted(set(on_chains) - scan_flops)
    twice = sorted(name for name, count in Counter(on_chains).items() if count > 1)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain (first {missing[0]})")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan (first {plain_flops[0]})")
    if unknown:
        faults.append(f"{len(unknown)} recorded flops not in the netlist (first {unknown[0]})")
    if twice:
        faults.append(f"{len(twice)} flops recorded twice (first {twice[0]})")
    for k, chain in chains.items():
        if chain["end"] != f"scan_out[{k}]" or not chain["flops"]:
            faults.append(f"chain {k} has no flops or no end at scan_out[{k}]")

    # SHIFT SIMULATION
    lengths = [len(chain["flops"]) for chain in chains.values()]
    cycles = max(lengths) + EXTRA_CYCLES
    files = [copy] + MACRO_MODELS + ["tests/bench/scan_shift_bench.sv"]
    output = simulate(files, "scan_shift_bench", os.path.join(work, "simulation.log"), timeout=300,
                      gate=True, cells=cell_models(environment("CHECKS_DIR")), plusargs=[f"+cycles={cycles}"])
    lines = [tuple(line.split()[2:4]) for line in output.splitlines()
             if line.startswith("SHIFT ") and len(line.split()) == 4]
    if "SHIFT DONE" not in output or len(lines) != cycles:
        raise CannotRun(f"the shift simulation ended early, log {work}/simulation.log")
    for k, chain in chains.items():
        length = len(chain["flops"])
        fault = compare(lines, length, (length + chain["inversions"]) % 2, k)
        if fault:
            faults.append(fault)

    figure = (f"{CHAINS} chains of {min(lengths)}..{max(lengths)} flops, {len(scan_flops)} scan flops, "
              f"{cycles - max(lengths)}+ bits compared per chain")
    return report(NAME, not faults, figure, "; ".join(faults[:4]))


if __name__ == "__main__":
    main(NAME, body)
