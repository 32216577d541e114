#!/usr/bin/env python3
"""Clock tree of each level in the base and the ECO revision, side by side."""

import argparse
import sys
from collections import Counter
from pathlib import Path

from touched import read_report, table


def read_tree(path):
    """Clock cells {name: (master, x, y, orientation)}, nets {name: (length, wire entries)}
    and sinks {pin: leaf driver}."""
    cells, nets, sinks = {}, {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words and words[0] == "cell" and len(words) == 6:
            cells[words[1]] = tuple(words[2:])
        elif words and words[0] == "net" and len(words) == 4:
            nets[words[1]] = tuple(words[2:])
        elif words and words[0] == "sink" and len(words) in (2, 3):
            sinks[words[1]] = words[2] if len(words) == 3 else ""
        elif words:
            sys.exit(f"clock_tree: {path} line {number} is not a cell, a net or a sink")
    if not cells or not nets or not sinks:
        sys.exit(f"clock_tree: {path} holds no clock tree")
    return cells, nets, sinks


def read_arrivals(path):
    """Sink arrivals {(clock, kind): [ps]} and source arrivals {clock: (pin, ps)}."""
    sinks, sources = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "sink" and len(words) == 5:
            sinks.setdefault((words[1], words[2]), []).append(float(words[4]))
        elif words and words[0] == "source" and len(words) == 4:
            sources[words[1]] = (words[2], float(words[3]))
    if not sinks:
        sys.exit(f"clock_tree: {path} holds no clock arrival")
    return sinks, sources


def spread(values):
    if not values:
        return ["-"] * 4
    return [f"{min(values):.1f}", f"{sum(values) / len(values):.1f}", f"{max(values):.1f}",
            f"{max(values) - min(values):.1f}"]


def frozen_lines(path):
    report, frozen = read_report(path, "clock_tree")
    lines = [f"Sign-off's frozen check ({report.get('name')}, {frozen.get('status')}; {path}):", ""]
    lines += table(["item", "status", "result"],
                   [[item["name"], item["status"], item["text"]] for item in frozen.get("items", [])])
    lines += [f"note: {note}" for note in frozen.get("notes", [])]
    return lines


def level_section(level, base_run, eco_run, work, corners, report_path):
    base = Path(work) / "base" / level
    eco = Path(work) / "eco" / level
    base_cells, base_nets, base_sinks = read_tree(base / "tree.txt")
    eco_cells, eco_nets, eco_sinks = read_tree(eco / "tree.txt")

    lines = [f"{level}: base run {base_run}, ECO run {eco_run}", ""]
    base_types = Counter(master for master, *_ in base_cells.values())
    eco_types = Counter(master for master, *_ in eco_cells.values())
    rows = [[master, base_types[master], eco_types[master]] for master in sorted(base_types | eco_types)]
    rows.append(["all", len(base_cells), len(eco_cells)])
    lines += table(["clock cell", "base", "ECO"], rows)

    shared = base_cells.keys() & eco_cells.keys()
    other_master = sum(base_cells[name][0] != eco_cells[name][0] for name in shared)
    other_place = sum(base_cells[name][1:] != eco_cells[name][1:] for name in shared)
    lines += ["", f"Clock cells by name: {len(eco_cells.keys() - base_cells.keys())} only in the ECO, "
                  f"{len(base_cells.keys() - eco_cells.keys())} only in the base, {other_master} of another type, "
                  f"{other_place} at another place or orientation."]
    shared = base_nets.keys() & eco_nets.keys()
    rerouted = [name for name in shared if base_nets[name] != eco_nets[name]]
    length = sum(float(eco_nets[name][0]) - float(base_nets[name][0]) for name in rerouted)
    lines += [f"Clock nets: {len(base_nets)} in the base and {len(eco_nets)} in the ECO, "
              f"{len(base_nets.keys() ^ eco_nets.keys())} in one revision only, and {len(rerouted)} of the "
              f"{len(shared)} in both with other wires ({length:+.1f} um in all)."]
    shared = base_sinks.keys() & eco_sinks.keys()
    other_leaf = sum(base_sinks[pin] != eco_sinks[pin] for pin in shared)
    lines += [f"Sinks: {len(base_sinks)} in the base and {len(eco_sinks)} in the ECO, "
              f"{len(base_sinks.keys() ^ eco_sinks.keys())} in one revision only, "
              f"and {other_leaf} of the {len(shared)} in both driven by another leaf.", ""]

    rows = []
    generated = []
    for corner in corners:
        base_arrivals, base_sources = read_arrivals(base / f"clock_{corner}.txt")
        eco_arrivals, eco_sources = read_arrivals(eco / f"clock_{corner}.txt")
        for clock, kind in sorted(base_arrivals.keys() | eco_arrivals.keys()):
            base_values = base_arrivals.get((clock, kind), [])
            eco_values = eco_arrivals.get((clock, kind), [])
            rows.append([clock, corner, kind, max(len(base_values), len(eco_values))]
                        + spread(base_values) + spread(eco_values))
        for clock in sorted(base_sources.keys() | eco_sources.keys()):
            pin, base_time = base_sources.get(clock, ("-", None))
            eco_time = eco_sources.get(clock, (pin, None))[1]
            if (base_time or 0.0) > 0.0 or (eco_time or 0.0) > 0.0:
                generated.append([clock, corner, pin, "-" if base_time is None else f"{base_time:.1f}",
                                  "-" if eco_time is None else f"{eco_time:.1f}"])
    lines.append("Insertion delay in ps: late arrival of the rising edge at each sink's clock pin, from an")
    lines.append("ideal edge at the clock port, with the level's own parasitics. Skew is the largest")
    lines.append("arrival less the smallest, and a macro's figure stops at its pin. Arrivals move")
    lines.append("between the revisions where the ECO's router laid a clock net's wires anew and where")
    lines.append("rerouted neighbours changed its coupling, with the cells and their connections as they were.")
    lines.append("")
    lines += table(["clock", "corner", "sinks", "count", "base min", "mean", "max", "skew",
                    "ECO min", "mean", "max", "skew"], rows)
    if generated:
        lines += ["", "Arrival at the source of each generated clock, in ps:", ""]
        lines += table(["clock", "corner", "source", "base", "ECO"], generated)
    lines += [""] + frozen_lines(report_path)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", required=True, help="corner names, separated by spaces")
    parser.add_argument("levels", nargs="+", metavar="LEVEL:BASE_RUN:ECO_RUN:COUNTS:REPORT")
    options = parser.parse_args()

    lines = ["Clock tree of the base and the ECO revision", ""]
    for entry in options.levels:
        level, base_run, eco_run, _, report_path = entry.split(":")
        lines += level_section(level, base_run, eco_run, options.work, options.corners.split(), report_path) + ["", ""]
    Path(options.out).write_text("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
