#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires, for the equivalence check."""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: remove_ports.py NETLIST COPY [PORT...]")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as netlist:
        text = netlist.read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit(f"{source}: not every port of {ports} is in the header")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
    with open(copy, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
