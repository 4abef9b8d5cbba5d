#!/usr/bin/env python3
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        header, count = re.subn(r"\s*,\s*\b%s\b(?=\s*$)|\b%s\b\s*,\s*" % (port, port), "", header)
        if count != 1:
            sys.exit(f"port {port} not found once in the module header of {source}")
        text_body = text[header_end:]
        text_body, count = re.subn(r"\boutput(\s+\[[^]]+\])?\s+%s\s*;" % port, r"wire\1 %s;" % port, text_body)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {source}")
        text = header + text_body
        header_end = len(header)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
