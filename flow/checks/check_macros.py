#!/usr/bin/env python3
"""Fail on an illegal macro: missing, not fixed, overlapping, outside the core, off grid or turned wrong."""

import argparse
import itertools

from deflib import Def, fail, read_lef_macro, run

# Where a pin on the west edge of the LEF ends up in each DEF orientation.
WEST_PINS_FACE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--pins-face", default="west")
    options = parser.parse_args()
    design = Def(options.def_file)
    units = design.units
    width, height, pins = read_lef_macro(options.lef, options.master)
    width, height = round(width * units), round(height * units)
    macros = {name: item for name, item in design.components.items() if item["master"] == options.master}
    problems = []
    if len(macros) != options.count:
        problems.append(f"{len(macros)} instances of {options.master}, expected {options.count}")

    core = design.core()
    boxes = {}
    for name, macro in sorted(macros.items()):
        if macro["status"] not in ("FIXED", "COVER", "FIRM"):
            problems.append(f"{name} is {macro['status']}, not FIXED")
            continue
        x, y, orient = macro["x"], macro["y"], macro["orient"]
        turned = orient in ("W", "E", "FW", "FE")
        box = (x, y, x + (height if turned else width), y + (width if turned else height))
        boxes[name] = box
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} at {box} lies outside the core {core}")
        face = WEST_PINS_FACE.get(orient, "turned")
        if face != options.pins_face:
            problems.append(f"{name} in {orient} has its pins facing {face}, expected {options.pins_face}")
        problems.extend(off_grid(design, name, x, y, orient, height, pins, units))
    for (first, a), (second, b) in itertools.combinations(sorted(boxes.items()), 2):
        if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
            problems.append(f"{first} overlaps {second}")
    if problems:
        fail(f"{len(problems)} problems\n    " + "\n    ".join(problems))
    return [f"{len(macros)} {options.master} fixed, inside the core, apart, on grid, pins facing {options.pins_face}"]


def off_grid(design, name, x, y, orient, height, pins, units):
    """The macro sits on the placement sites, and each pin on a track of its layer."""
    problems = []
    core_left = design.core()[0]
    if (x - core_left) % design.site_step:
        problems.append(f"{name} x {x} is off the site grid of {design.site_step} from the core edge {core_left}")
    for pin, (layer, rects) in pins.items():
        tracks = design.tracks.get((layer, "Y"))
        if not tracks or not rects:
            continue
        start, pitch = tracks[0]
        centre = (rects[0][1] + rects[0][3]) / 2
        if orient in ("FS", "S"):
            centre = height / units - centre
        absolute = y + round(centre * units)
        if (absolute - start) % pitch:
            problems.append(f"{name}/{pin} at y {absolute} is off the {layer} tracks")
            break
    return problems


if __name__ == "__main__":
    run(check)
