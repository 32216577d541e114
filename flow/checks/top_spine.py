#!/usr/bin/env python3
"""M7 use of the top's global route at a cut across the middle of every slice."""

import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    slices = {}
    for name, x, y in re.findall(r"-\s+(u_slice_\d+)\s+int_slice\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        slices[name] = (int(x), int(y))
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\w+)", text):
        tracks[(axis, layer)] = (int(start), int(count), int(step))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    return units, slices, tracks, die


def read_size(lef_path, units):
    text = open(lef_path).read()
    block = text[text.index("MACRO int_slice"):]
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block).groups()
    return round(float(width) * units), round(float(height) * units)


def read_guides(path, layers):
    """Vertical guide boxes on the given layers, as (net, layer, x0, y0, x1, y1)."""
    boxes = []
    net = None
    with open(path) as guide:
        for line in guide:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and words[4] in layers:
                x0, y0, x1, y1 = (int(v) for v in words[:4])
                if y1 - y0 > x1 - x0:
                    boxes.append((net, words[4], x0, y0, x1, y1))
    return boxes


def tracks_between(tracks, layer, low, high):
    start, count, step = tracks[("X", layer)]
    return sum(1 for k in range(count) if low <= start + k * step < high)


def crossings(boxes, y, low, high, layers):
    """Number of separate vertical runs that cross the line y between x = low and high."""
    runs = {}
    for net, layer, x0, y0, x1, y1 in boxes:
        if layer in layers and y0 < y < y1 and x1 > low and x0 < high:
            runs.setdefault((net, layer), []).append((x0, x1))
    count = 0
    for spans in runs.values():
        spans.sort()
        end = None
        for x0, x1 in spans:
            if end is None or x0 > end:
                count += 1
            end = x1 if end is None else max(end, x1)
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="slice abstract")
    parser.add_argument("--max-pct", type=float, default=100.0,
                        help="fail when M7 use over a slice passes this share of its tracks")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    units, slices, tracks, die = read_def(args.def_path)
    if len(slices) != 8:
        sys.exit(f"top_spine: found {len(slices)} slices in {args.def_path}, expected 8")
    width, height = read_size(args.lef, units)
    boxes = read_guides(args.guides, {"M3", "M5", "M7"})
    if not boxes:
        sys.exit(f"top_spine: no vertical guides in {args.guides}")

    rows = []
    for n in range(8):
        x, y = slices[f"u_slice_{n}"]
        cut = y + height // 2
        over = crossings(boxes, cut, x, x + width, {"M7"})
        over_tracks = tracks_between(tracks, "M7", x, x + width)
        strip = sum(crossings(boxes, cut, low, high, {"M3", "M5", "M7"})
                    for low, high in ((die[0], x), (x + width, die[2])))
        strip_tracks = sum(tracks_between(tracks, layer, low, high)
                           for layer in ("M3", "M5", "M7")
                           for low, high in ((die[0], x), (x + width, die[2])))
        rows.append((n, cut / units, over, over_tracks, strip, strip_tracks))

    title = f"M7 use at the middle of each slice{' (' + args.label + ')' if args.label else ''}"
    print(title)
    print(f"{'slice':>5} {'cut y um':>9} {'M7 runs':>8} {'M7 tracks':>9} {'M7 use':>7} "
          f"{'strip runs':>10} {'strip tracks':>12} {'all use':>8}")
    for n, cut, over, over_tracks, strip, strip_tracks in rows:
        both = 100.0 * (over + strip) / (over_tracks + strip_tracks)
        print(f"{n:>5} {cut:>9.2f} {over:>8} {over_tracks:>9} {100.0 * over / over_tracks:>6.1f}% "
              f"{strip:>10} {strip_tracks:>12} {both:>7.1f}%")
    densest = max(rows, key=lambda row: row[2] / row[3])
    use = 100.0 * densest[2] / densest[3]
    print(f"densest cut: over slice {densest[0]}, {densest[2]} of {densest[3]} M7 tracks ({use:.1f}%)")
    if use > args.max_pct:
        print(f"top_spine: FAIL, M7 use {use:.1f}% is above {args.max_pct:.1f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
