#!/usr/bin/env python3
import argparse
import sys


def read_list(path):
    names = set()
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line and not line.startswith("#"):
                names.add(line)
    return names


def net_entries(lines):
    # Yields (name, entry lines) for every entry of the NETS section.
    inside = False
    entry = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("NETS "):
            inside = True
            continue
        if stripped == "END NETS":
            inside = False
            continue
        if not inside:
            continue
        entry.append(line)
        if stripped.endswith(";"):
            words = entry[0].split()
            if words[0] != "-":
                raise ValueError(f"unparsed net entry: {entry[0].strip()}")
            yield words[1].replace("\\", ""), entry
            entry = []
    if entry:
        raise ValueError("unfinished net entry at the end of the NETS section")


def main():
    parser = argparse.ArgumentParser(description="Splices the wiring of the touched nets into a DEF.")
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("touched")
    parser.add_argument("output")
    arguments = parser.parse_args()

    touched = read_list(arguments.touched)
    with open(arguments.routed) as source:
        routed = {name: entry for name, entry in net_entries(source) if name in touched}
    # A touched net that the change removed is in neither DEF.
    with open(arguments.edited) as source:
        edited = {name for name, _ in net_entries(source)}
    removed = touched - edited
    missing = (touched & edited) - set(routed)
    if missing:
        sys.exit(f"def_splice: {len(missing)} touched nets not in {arguments.routed}: {sorted(missing)[:5]}")
    if removed & set(routed):
        sys.exit(f"def_splice: removed nets drawn by the router: {sorted(removed & set(routed))[:5]}")

    spliced = 0
    with open(arguments.edited) as source, open(arguments.output, "w") as output:
        inside = False
        entry = []
        for line in source:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                inside = True
            elif stripped == "END NETS":
                inside = False
            elif inside:
                entry.append(line)
                if stripped.endswith(";"):
                    name = entry[0].split()[1].replace("\\", "")
                    if name in routed:
                        output.writelines(routed[name])
                        spliced += 1
                    else:
                        output.writelines(entry)
                    entry = []
                continue
            output.write(line)
    if spliced != len(touched) - len(removed):
        sys.exit(f"def_splice: {spliced} of {len(touched) - len(removed)} touched nets found in {arguments.edited}")
    print(f"def_splice: wiring of {spliced} nets spliced into {arguments.output}, {len(removed)} nets removed")


if __name__ == "__main__":
    main()
