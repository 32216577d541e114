#!/usr/bin/env python3
"""Judge the flat timing of the block at each corner: links, parasitics, slack and clock skew."""

import argparse
import os
import re

from deflib import CheckFailed, fail, read_key_values, run

KEYS = {
    "corner": True, "netlist": True, "constraints": True, "slices": True, "instances": True, "unlinked": True,
    "spef": True, "annotation": True, "setup_slack_ps": True, "hold_slack_ps": True, "boundary": True,
    "clock_pins": True, "other_clock_pins": True, "skew_ps": True, "slice_clock": True, "slice_clock_spread_ps": True,
    "run_time_s": True, "peak_memory_mb": True, "end": True,
}


def session_error(report):
    """First error line of the session's log beside the summary, if any."""
    log = os.path.join(os.path.dirname(report), "flat_timing.log")
    if not os.path.isfile(log):
        return "no session log"
    with open(log) as source:
        for line in source:
            if re.match(r"\s*(\[ERROR|Error)", line):
                return line.strip()
    return "no error in the session log"


def spef_design(path):
    """Design named in a SPEF file's header."""
    with open(path) as source:
        for number, line in enumerate(source):
            match = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if match:
                return match.group(1)
            if number > 20:
                break
    return None


def single(values, key):
    if len(values[key]) != 1:
        fail(f"{key} given {len(values[key])} times")
    return values[key][0]


def judge_corner(corner, report, options, notes):
    """Every finding at one corner, as a list of messages."""
    findings = []
    if not os.path.isfile(report):
        return [f"{corner}: no summary {report} ({session_error(report)})"]
    try:
        values = read_key_values(report, KEYS)
    except CheckFailed as error:
        return [f"{corner}: {error} ({session_error(report)})"]

    if single(values, "corner") != [corner]:
        findings.append(f"{corner}: the summary is of corner {' '.join(single(values, 'corner'))}")

    # inputs as read
    netlists = {words[0]: words[1] for words in values["netlist"]}
    for level, path in (("top", options.top_netlist), ("slice", options.slice_netlist)):
        if netlists.get(level) != path:
            findings.append(f"{corner}: {level} netlist read was {netlists.get(level)}, not {path}")
    constraints = " ".join(single(values, "constraints"))
    if constraints != options.sdc:
        findings.append(f"{corner}: constraints read were {constraints}, not {options.sdc}")
    slices = [f"u_slice_{index}" for index in range(options.slices)]
    count, linked, *names = single(values, "slices")
    if int(count) != options.slices or int(linked) != options.slices or names != slices:
        findings.append(f"{corner}: {linked} of {count} slice instances linked to the slice netlist, "
                        f"{options.slices} expected ({' '.join(names)})")
    unlinked = single(values, "unlinked")
    if int(unlinked[0]):
        findings.append(f"{corner}: {unlinked[0]} instances without a cell, such as {' '.join(unlinked[1:4])}")

    # parasitics
    spefs = {words[0]: words[1:] for words in values["spef"]}
    for level in ["top"] + slices:
        expected = options.top_spef if level == "top" else options.slice_spef
        status = spefs.get(level)
        if not status:
            findings.append(f"{corner}: no SPEF read for {level}")
        elif status[0] != "read":
            findings.append(f"{corner}: SPEF of {level} not found ({status[1]})")
        elif status[1] != expected:
            findings.append(f"{corner}: SPEF of {level} read from {status[1]}, {expected} expected")
    annotation = {words[0]: [int(word) for word in words[1:]] for words in values["annotation"]}
    for level in ["top"] + slices:
        if level not in annotation:
            findings.append(f"{corner}: no annotation count for {level}")
            continue
        nets, missing, partial, unloaded = annotation[level]
        if missing + partial > options.max_unannotated:
            findings.append(f"{corner}: {level} has {missing} loaded drivers without parasitics and {partial} "
                            f"with part of them, of {nets} nets")
    missing_total = sum(counts[1] + counts[2] for counts in annotation.values())
    unloaded_total = sum(counts[3] for counts in annotation.values())

    # slack
    setup = float(single(values, "setup_slack_ps")[0])
    hold = float(single(values, "hold_slack_ps")[0])
    if setup < 0:
        findings.append(f"{corner}: setup slack {setup} ps")
    if hold < 0:
        findings.append(f"{corner}: hold slack {hold} ps")
    boundary = {}
    for check, side, pins, slack in values["boundary"]:
        boundary[check, side] = slack
    for check in ("setup", "hold"):
        for side in ("into", "out_of"):
            where = side.replace("_", " ")
            if (check, side) not in boundary:
                findings.append(f"{corner}: no {check} figure for paths {where} the slices")
            elif boundary[check, side] == "none":
                findings.append(f"{corner}: no {check} path {where} the slices")

    # clock skew, from the first and last arrival of each level and kind
    first, last, flop_first, flop_last = [], [], [], []
    pins_of = {}
    for level, kind, pins, *times in values["clock_pins"]:
        pins_of[level] = pins_of.get(level, 0) + int(pins)
        if int(pins):
            first.append(float(times[0]))
            last.append(float(times[1]))
            if kind != "gate":
                flop_first.append(float(times[0]))
                flop_last.append(float(times[1]))
    if not flop_first:
        return findings + [f"{corner}: no clock pin of clk_core found"]
    for level in ["top"] + slices:
        if not pins_of.get(level):
            findings.append(f"{corner}: no clk_core clock pin in {level}")
    slice_pins = {pins_of.get(level, 0) for level in slices}
    if len(slice_pins) > 1:
        findings.append(f"{corner}: the slices have different numbers of clk_core clock pins ({sorted(slice_pins)})")
    # Clock gates are no registers: their pins are reported, and skew is over the rest.
    skew = max(flop_last) - min(flop_first)
    reported = single(values, "skew_ps")[0]
    if reported == "none" or abs(float(reported) - skew) > 0.15:
        findings.append(f"{corner}: skew in the summary ({reported} ps) is not that of its clock pins ({skew:.1f} ps)")
    if skew > options.max_skew_ps:
        findings.append(f"{corner}: register clock skew {skew:.1f} ps over {options.max_skew_ps:g} ps "
                        f"(arrivals {min(flop_first):.1f} to {max(flop_last):.1f} ps)")

    slice_arrivals = {}
    for level, arrival, *_ in values["slice_clock"]:
        if arrival == "none":
            findings.append(f"{corner}: no cell on the clock pin of {level}")
        else:
            slice_arrivals[level] = float(arrival)
    if sorted(slice_arrivals) != slices:
        findings.append(f"{corner}: clock pin arrivals of {len(slice_arrivals)} slices, {options.slices} expected")
    spread = max(slice_arrivals.values()) - min(slice_arrivals.values()) if slice_arrivals else 0.0
    if spread > options.max_slice_clock_spread_ps:
        findings.append(f"{corner}: slice clock pins spread {spread:.1f} ps over {options.max_slice_clock_spread_ps:g} ps")

    pins_total = sum(pins_of.values())
    across = ", ".join(f"{check} {side.replace('_', ' ')} {boundary.get((check, side), 'none')}"
                       for check in ("setup", "hold") for side in ("into", "out_of"))
    notes.append(f"{corner}: setup {setup:.1f} ps, hold {hold:.1f} ps; across the slice boundary {across} ps")
    notes.append(f"{corner}: clk_core register skew {skew:.1f} ps ({min(flop_first):.1f} to "
                 f"{max(flop_last):.1f} ps); with the clock gates, {pins_total} clock pins span "
                 f"{max(last) - min(first):.1f} ps")
    if slice_arrivals:
        notes.append(f"{corner}: slice clock pins " + " ".join(f"{value:.1f}" for value in slice_arrivals.values())
                     + f" ps, spread {spread:.1f} ps")
    notes.append(f"{corner}: {single(values, 'instances')[0]} instances, {missing_total} loaded drivers without "
                 f"parasitics, {unloaded_total} without loads; {single(values, 'run_time_s')[0]} s, "
                 f"{single(values, 'peak_memory_mb')[0]} MB")
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="CORNER=SUMMARY")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--sdc", required=True, help="the top's constraints")
    parser.add_argument("--revision", default="base", help="name of the revision in the printed result")
    parser.add_argument("--inputs", nargs="*", default=[], help="other files that the sessions read")
    parser.add_argument("--top", default="arouca_int")
    parser.add_argument("--slice", default="int_slice")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--max-skew-ps", type=float, default=100.0)
    parser.add_argument("--max-slice-clock-spread-ps", type=float, default=20.0,
                        help="the clock plan's bound on the channel taps, read at the slice clock pins")
    parser.add_argument("--max-unannotated", type=int, default=0, help="loaded drivers without parasitics, per level")
    options = parser.parse_args()

    findings, notes = [], []
    notes.append(f"{options.revision}: top {options.top_netlist}, slices {options.slice_netlist}, constraints {options.sdc}")
    inputs = [options.top_netlist, options.top_spef, options.slice_netlist, options.slice_spef, options.sdc] + options.inputs
    for path in inputs:
        if not os.path.isfile(path):
            findings.append(f"missing input {path}")
    for path, design in ((options.top_spef, options.top), (options.slice_spef, options.slice)):
        if os.path.isfile(path) and spef_design(path) != design:
            findings.append(f"{path} holds the parasitics of {spef_design(path)}, not of {design}")
    for entry in options.report:
        corner, _, report = entry.partition("=")
        findings += judge_corner(corner, report, options, notes)
    for note in notes:
        print(f"  {note}")
    if findings:
        fail("\n  ".join([f"{len(findings)} findings"] + findings))
    return []


if __name__ == "__main__":
    run(main)
