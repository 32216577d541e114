#!/usr/bin/env python3
"""Table of the instances that each ECO touched, from its flow and from its sign-off."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

# The two ECO flows name their counts differently. Resizes include the swaps to another
# threshold voltage, since sign-off counts every change of master as a resize.
FLOW_KEYS = {
    "instances": ("instances", "start_instances"),
    "allowed": ("allowance", "allowed"),
    "added": ("cells_added",),
    "resized": ("cells_resized",),
    "swapped": ("cells_swapped",),
    "moved": ("cells_moved",),
    "removed": ("cells_removed",),
    "touched": ("cells_touched", "touched"),
}
SIGNOFF_FIGURES = ("cells_added", "cells_resized", "cells_moved", "cells_removed", "nets_rerouted")


def read_counts(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            values[words[0]] = words[1]
    counts = {}
    for name, keys in FLOW_KEYS.items():
        found = [values[key] for key in keys if key in values]
        if not found:
            sys.exit(f"touched: {path} has no {' or '.join(keys)}")
        counts[name] = int(found[0])
    counts["resized"] += counts.pop("swapped")
    return counts


def read_report(path, script="touched"):
    try:
        report = json.loads(Path(path).read_text())
        frozen = report["checks"]["frozen"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"{script}: no frozen check in {path} ({error})")
    if frozen.get("status") not in ("pass", "fail", "open"):
        sys.exit(f"{script}: the frozen check ended '{frozen.get('status')}' in {path}")
    return report, frozen


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("levels", nargs="+", metavar="LEVEL:BASE_RUN:ECO_RUN:COUNTS:REPORT")
    options = parser.parse_args()

    flow_rows = []
    signoff_rows = []
    notes = []
    for entry in options.levels:
        level, base_run, eco_run, counts_path, report_path = entry.split(":")
        counts = read_counts(counts_path)
        report, frozen = read_report(report_path)
        share = 100.0 * counts["touched"] / counts["instances"]
        flow_rows.append([level, eco_run, counts["instances"], counts["added"], counts["resized"], counts["moved"],
                          counts["removed"], counts["touched"], f"{share:.2f}%", counts["allowed"]])

        figures = frozen.get("figures", {})
        missing = [name for name in SIGNOFF_FIGURES if name not in figures]
        if missing:
            sys.exit(f"touched: the frozen check in {report_path} has no {', '.join(missing)}")
        signoff_rows.append([level, report.get("name", "?")] + [figures[name]["value"] for name in SIGNOFF_FIGURES])

        # Sign-off read the ECO's DEF beside the database handed over, or an older one.
        definition = Path(counts_path).parent.parent / "6_final.def"
        read = {Path(name).name: digest for name, digest in report.get("inputs", {}).items()
                if name.endswith("/eco/6_final.def")}
        if definition.is_file() and read:
            same = file_digest(definition) in read.values()
            notes.append(f"{level}: the sign-off of {report.get('name')} ended {report.get('verdict')}, and read "
                         f"{'this' if same else 'another'} ECO database ({definition}).")
        else:
            notes.append(f"{level}: the sign-off of {report.get('name')} ended {report.get('verdict')}, and "
                         f"which ECO database it read is not recorded.")

    lines = ["Instances touched by the ECO revision", ""]
    lines.append("As the ECO flows count them. Resized includes swaps to another threshold voltage.")
    lines.append("Touched is the flow's count against the allowance, in which an instance counts once")
    lines.append("however it changed. The slice's flow also counts removed instances in it, and the")
    lines.append("top's flow adds the swaps made after its route to its earlier count.")
    lines.append("")
    lines += table(["level", "run", "instances", "added", "resized", "moved", "removed", "touched", "share",
                    "allowed"], flow_rows)
    lines += ["", "As sign-off's frozen check counts them against the base database:", ""]
    lines += table(["level", "configuration", "added", "resized", "moved", "removed", "nets rerouted"], signoff_rows)
    lines += [""] + notes
    Path(options.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
