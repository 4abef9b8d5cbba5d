#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copies a metal-only netlist with each used spare flop named as the register it implements.")
    parser.add_argument("used", help="spares_used.txt of the metal stage")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    names = {}
    with open(arguments.used) as used:
        for line in used:
            words = line.split()
            if len(words) == 6 and words[1] == "sdfh":
                names[words[2]] = words[0]
    # A change with no register of its own, such as the write slot alone,
    # uses no spare flop, and its netlist is copied as it is.

    with open(arguments.netlist) as source:
        text = source.read()
    for spare, register in names.items():
        text, count = re.subn(rf"^(\s*SDFH\w+\s+){re.escape(spare)}(\s+\()", rf"\g<1>\\{register} \g<2>", text,
                              flags=re.M)
        if count != 1:
            sys.exit(f"spare_names: {spare} declared {count} times in {arguments.netlist}")
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"spare_names: {len(names)} spare flops named as their registers in {arguments.output}")


if __name__ == "__main__":
    main()
