#!/usr/bin/env python3
"""Hold the placed top to its floorplan: slice column, channel widths, pin sides, cells and layers."""

import argparse
import re

from deflib import Def, fail, read_lef_macro, run

NORTH_PORTS = ("axi_", "tod_", "clk_tod", "rst_", "scan_")


def slices_in_column(design, width, height, channels, max_channel, problems):
    units = design.units
    found = {name: item for name, item in design.components.items() if item["master"] == "int_slice"}
    if sorted(found) != [f"u_slice_{n}" for n in range(8)]:
        fail(f"slices found: {sorted(found)}, expected u_slice_0 to u_slice_7")
    boxes = []
    for n in range(8):
        item = found[f"u_slice_{n}"]
        if item["orient"] != "N":
            problems.append(f"u_slice_{n} is {item['orient']}, not R0")
        boxes.append((item["x"], item["y"], item["x"] + round(width * units), item["y"] + round(height * units)))
    if len({box[0] for box in boxes}) != 1:
        problems.append("the slices are not in one column")
    edges = [design.die[1]] + [edge for box in boxes for edge in (box[1], box[3])] + [design.die[3]]
    names = ["S"] + [str(n) for n in range(8)]
    for name, low, high in zip(names, edges[0::2], edges[1::2]):
        size = (high - low) / units
        planned = channels[name]
        if not planned - 0.3 <= size <= planned + 0.6:
            problems.append(f"channel {name} is {size:.2f} um, planned {planned:g} um")
        # The bands at the die's south and north edges count as channels too. Sizes are whole
        # database units, so the limit holds to a thousandth of a micron.
        if size > max_channel + 0.0005:
            problems.append(f"channel {name} is {size:.3f} um, over the specification's {max_channel:g} um")
    return boxes


def channel_span(boxes, die, channel):
    if channel == "S":
        return die[1], boxes[0][1]
    n = int(channel)
    return boxes[n][3], boxes[n + 1][1] if n < 7 else die[3]


def pins_on_sides(design, boxes, metadata_edge, problems):
    die = design.die
    units = design.units
    middle = (die[1] + die[3]) / 2
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if pin["x"] is None:
            problems.append(f"pin {name} is not placed")
            continue
        x, y = pin["x"], pin["y"]
        near = units
        if any(layer in ("M3", "M5", "M7") for layer in pin["layers"]):
            side = "south" if y <= die[1] + near else "north" if y >= die[3] - near else "inside"
        else:
            side = "west" if x <= die[0] + near else "east" if x >= die[2] - near else "inside"
        packet = re.match(r"pkt_(in|out)(\d)_", name)
        metadata = re.match(r"md(\d)_", name)
        if packet:
            want = "west" if packet.group(1) == "in" else "east"
            box = boxes[int(packet.group(2))]
            inside = box[1] <= y <= box[3]
            where = f"beside slice {packet.group(2)}"
        elif metadata:
            if metadata_edge == "south":
                want, inside, where = "south", True, ""
            else:
                low, high = channel_span(boxes, die, str(2 + int(metadata.group(1)) // 2))
                want, inside, where = "west", low <= y <= high, f"at channel {2 + int(metadata.group(1)) // 2}"
        elif name == "clk_core":
            want, inside, where = "west", abs(y - middle) <= 2 * units, "at mid-height"
        elif name.startswith(NORTH_PORTS) or name == "axi_aclk":
            want, inside, where = "north", True, ""
        else:
            problems.append(f"pin {name} belongs to no group")
            continue
        if side != want or not inside:
            problems.append(f"pin {name} at ({x}, {y}) should be on the {want} edge {where}".rstrip())


def cells_off_slices(design, boxes, problems):
    for name, item in design.components.items():
        if item["master"] == "int_slice" or item["x"] is None:
            continue
        for box in boxes:
            if box[0] <= item["x"] < box[2] and box[1] <= item["y"] < box[3]:
                problems.append(f"cell {name} is placed over a slice at ({item['x']}, {item['y']})")
                break


def wires_over_slices(path, boxes, units, top_layer, problems):
    """Routed wires may use M7 alone over a slice, and nothing above the top layer.

    Wires reach the slices' edge pins from the channels, so a border of 2 um is left out.
    """
    allowed = {f"M{n}" for n in range(1, int(top_layer[1:]) + 1)}
    border = 2 * units
    segment = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
    count = 0
    inside = False
    net = None
    with open(path) as design:
        for line in design:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1]
            for layer, points in segment.findall(line):
                count += 1
                if layer not in allowed:
                    problems.append(f"net {net} has a wire on {layer}")
                    continue
                if layer == "M7":
                    continue
                corners = []
                x = y = None
                for px, py in point.findall(points):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    corners.append((x, y))
                for start, end in zip(corners, corners[1:] or corners):
                    low_x, high_x = sorted((start[0], end[0]))
                    low_y, high_y = sorted((start[1], end[1]))
                    for box in boxes:
                        if low_x < box[2] - border and high_x > box[0] + border and \
                                low_y < box[3] - border and high_y > box[1] + border:
                            problems.append(f"net {net} runs on {layer} over a slice at ({low_x}, {low_y})")
                            break
    if not count:
        fail(f"{path}: no routed wires")


def guides_over_slices(path, boxes, units, top_layer, problems):
    """Global routes may use M7 alone over a slice, and nothing above the top layer.

    Routes reach the slices' edge pins through the routing cells along the edge, so a
    border of 2 um is left out.
    """
    allowed = {f"M{n}" for n in range(1, int(top_layer[1:]) + 1)}
    border = 2 * units
    count = 0
    net = None
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
                continue
            if len(words) != 5:
                continue
            count += 1
            x0, y0, x1, y1 = (int(value) for value in words[:4])
            layer = words[4]
            if layer not in allowed:
                problems.append(f"net {net} has a route on {layer}")
            elif layer != "M7":
                for box in boxes:
                    if x0 > box[0] + border and x1 < box[2] - border and y0 > box[1] + border and y1 < box[3] - border:
                        problems.append(f"net {net} runs on {layer} over a slice at ({x0}, {y0})")
                        break
    if not count:
        fail(f"{path}: no guides")


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="slice abstract")
    parser.add_argument("--metadata-edge", choices=("west", "south"), default="west")
    parser.add_argument("--guides", help="global routes to check for layers")
    parser.add_argument("--routed", help="routed DEF whose wires are checked for layers")
    parser.add_argument("--channels", required=True, help="planned widths of channels S and 0 to 7, in um")
    parser.add_argument("--max-channel-um", type=float, required=True,
                        help="widest channel that the specification allows, the end bands included")
    parser.add_argument("--top-layer", default="M7")
    options = parser.parse_args()
    design = Def(options.def_file)
    width, height, _ = read_lef_macro(options.lef, "int_slice")
    problems = []
    channels = dict(zip(["S"] + [str(n) for n in range(8)], (float(um) for um in options.channels.split())))
    if len(channels) != 9:
        fail(f"--channels needs 9 widths, got '{options.channels}'")
    boxes = slices_in_column(design, width, height, channels, options.max_channel_um, problems)
    pins_on_sides(design, boxes, options.metadata_edge, problems)
    cells_off_slices(design, boxes, problems)
    if options.guides:
        guides_over_slices(options.guides, boxes, design.units, options.top_layer, problems)
    if options.routed:
        wires_over_slices(options.routed, boxes, design.units, options.top_layer, problems)
    if problems:
        fail(f"{len(problems)} problems\n    " + "\n    ".join(problems[:40]))
    notes = [f"8 slices in R0 in one column, channels of {options.channels} um, "
             f"each at most {options.max_channel_um:g} um",
             f"{len(design.pins)} pins on their edges, metadata pins {options.metadata_edge}",
             "no cell over a slice"]
    if options.guides:
        notes.append(f"global routes up to {options.top_layer}, over the slices on M7 alone")
    if options.routed:
        notes.append(f"routed wires up to {options.top_layer}, over the slices on M7 alone")
    return notes


if __name__ == "__main__":
    run(check)
