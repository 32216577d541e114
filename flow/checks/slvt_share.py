#!/usr/bin/env python3
"""SLVT share of the placed cells, per netlist and over all of them."""

import argparse
import re

from deflib import fail, run

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(")


def count(path):
    """Logic cells of a netlist by threshold flavour."""
    flavours = {}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                flavours[match[2]] = flavours.get(match[2], 0) + 1
    if not flavours:
        fail(f"{path} holds no kit cell")
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="LEVEL=NETLIST[:COPIES]")
    parser.add_argument("--max-percent", type=float, default=35.0)
    options = parser.parse_args()

    notes, total, slvt, over = [], 0, 0, []
    for entry in options.netlists:
        level, _, rest = entry.partition("=")
        path, _, copies = rest.rpartition(":") if re.search(r":\d+$", rest) else (rest, "", "1")
        flavours = count(path)
        cells = sum(flavours.values())
        share = 100.0 * flavours.get("SL", 0) / cells
        notes.append(f"{level}: {flavours.get('SL', 0)} of {cells} cells SLVT ({share:.1f}%)")
        if share > options.max_percent:
            over.append(f"{level} {share:.1f}%")
        total += cells * int(copies or 1)
        slvt += flavours.get("SL", 0) * int(copies or 1)
    share = 100.0 * slvt / total
    notes.append(f"block: {slvt} of {total} cells SLVT ({share:.1f}%)")
    if share > options.max_percent:
        over.append(f"block {share:.1f}%")
    if over:
        fail(f"SLVT above {options.max_percent}%: {', '.join(over)}")
    return notes


if __name__ == "__main__":
    run(main)
