#!/usr/bin/env python3
"""Copies a flat netlist with some output ports turned into plain wires, for an equivalence job."""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        text, found = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, flags=re.M)
        if not found:
            sys.exit(f"{source} has no output {port}")
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        kept = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
        text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
