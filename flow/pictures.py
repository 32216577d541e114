#!/usr/bin/env python3
"""Layout pictures for the documents, drawn from a DEF and its LEFs with KLayout."""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

LINK_COLORS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
STAGE = re.compile(r"^gen_port\\?\[(\d)\\?\]\.u_md_stage\.")
LANE = re.compile(r"gen_lane\\?\[(\d+)\\?\]")
MD_PIN = re.compile(r"^md(\d)_(data|valid|ready)\b")


def tint(color, share):
    """Mix a color with white, keeping this share of the color."""
    rgb = [int(color[i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(255 - (255 - c) * share):02x}" for c in rgb)


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"name": name, "size": (0.0, 0.0), "outputs": set(), "class": ""}
                pin = None
            elif name is None:
                continue
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                macros[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


# DEF
def statements(path, section):
    """Statements of one DEF section, each as one string without its ';'."""
    inside = False
    parts = []
    with open(path) as source:
        for line in source:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            parts.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(parts)[:-1]
                parts = []
    if not inside:
        raise SystemExit(f"no {section} section in {path}")


class Def:
    def __init__(self, path, macros):
        self.path = path
        self.units = 1000
        self.die = None
        with open(path) as source:
            for line in source:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("COMPONENTS"):
                    break
        if self.die is None:
            raise SystemExit(f"no DIEAREA in {path}")

        self.components = {}
        place = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
        for text in statements(path, "COMPONENTS"):
            match = place.match(text)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in macros:
                raise SystemExit(f"{path}: no LEF macro {master} for {name}")
            width, height = (round(v * self.units) for v in macros[master]["size"])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x), int(y)
            self.components[name] = (master, (x, y, x + width, y + height))

        self.pins = {}
        for text in statements(path, "PINS"):
            name = text.split()[1]
            if "USE POWER" in text or "USE GROUND" in text:
                continue
            shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            if shape and where:
                x, y = int(where.group(1)), int(where.group(2))
                x0, y0, x1, y1 = (int(v) for v in shape.groups())
                self.pins[name] = (min(x + x0, x + x1), min(y + y0, y + y1), max(x + x0, x + x1), max(y + y0, y + y1))

    def um(self, value):
        return value / self.units

    def connectivity(self):
        """Ends of each net, and the nets of each component's pins; a PIN end has component None."""
        ends = {}
        nets_of = {}
        for text in statements(self.path, "NETS"):
            head = text.split(" + ", 1)[0]
            name = head.split()[1]
            ends[name] = []
            for component, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                component = None if component == "PIN" else component
                ends[name].append((component, pin))
                nets_of.setdefault(component, {})[pin] = name
        return ends, nets_of

    def segments(self, nets, layer):
        """Wire segments on one layer of the given nets, as (net, x0, y0, x1, y1)."""
        found = []
        point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
        for text in statements(self.path, "NETS"):
            name = text.split(None, 2)[1]
            if name not in nets:
                continue
            for piece in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", text)[1:]:
                words = piece.split()
                if not words or words[0] != layer or "RECT" in words:
                    continue
                x = y = None
                for px, py in point.findall(piece):
                    nx = x if px == "*" else int(px)
                    ny = y if py == "*" else int(py)
                    if x is not None and (nx, ny) != (x, y):
                        found.append((name, x, y, nx, ny))
                    x, y = nx, ny
        return found


# Drawing
class Canvas:
    """Shapes in microns on layers of their own color, drawn by a KLayout view, with labels.

    Labels use KLayout's bitmap font, which has lower case, scaled by whole pixels. They are
    drawn in passes of their own and patched over the shapes, so that the scaling does not
    widen the shapes.
    """

    CHAR_WIDTH = 7.6
    CHAR_HEIGHT = 14.0

    def __init__(self, resolution):
        self.resolution = resolution
        self.shapes = self._layout()
        self.cell = self.shapes.cell("picture")
        self.styles = []
        self.labels = {}

    @staticmethod
    def _layout():
        layout = kdb.Layout()
        layout.dbu = 0.001
        layout.create_cell("picture")
        return layout

    def layer(self, fill, frame=None, width=1, hollow=False):
        self.styles.append((fill, frame or fill, width, hollow))
        return self.shapes.layer(len(self.styles), 0)

    def box(self, layer, x0, y0, x1, y1):
        self.cell.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    def line(self, layer, x0, y0, x1, y1, width):
        self.cell.shapes(layer).insert(kdb.DPath([kdb.DPoint(x0, y0), kdb.DPoint(x1, y1)], width))

    def text_size(self, string, scale=1):
        """Width and height of a label in microns."""
        return (len(string) * self.CHAR_WIDTH * scale * self.resolution, self.CHAR_HEIGHT * scale * self.resolution)

    def text(self, color, string, x, y, scale=1, anchor="left"):
        """A label centred on y; anchor is left, centre or right at x."""
        self.labels.setdefault((scale, color), []).append((string, x, y, anchor))

    def _view(self, layout, styles):
        view = klay.LayoutView()
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                            ("text-visible", "true"), ("text-font", "0"), ("text-lazy-rendering", "false")):
            view.set_config(name, value)
        view.show_layout(layout, False)
        view.max_hier()
        view.clear_layers()
        for number, (fill, frame, width, hollow) in enumerate(styles, 1):
            node = klay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 1 if hollow else 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        return view

    def save(self, path, view_box):
        left, bottom, right, top = view_box
        box = kdb.DBox(left, bottom, right, top)
        width = round((right - left) / self.resolution)
        height = round((top - bottom) / self.resolution)
        picture = self._view(self.shapes, self.styles).get_pixels_with_options(width, height, 0, 1, 1.0, box)
        # The view marks each text's origin in its layer's color, so the layer is drawn
        # in the background color and the text in its own.
        blanks = {}
        for (scale, color), labels in sorted(self.labels.items()):
            layout = self._layout()
            cell = layout.cell("picture")
            for string, x, y, anchor in labels:
                text = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
                text.halign = {"left": 0, "centre": 1, "right": 2}[anchor]
                text.valign = 1
                cell.shapes(layout.layer(1, 0)).insert(text)
            if scale not in blanks:
                blanks[scale] = self._view(self._layout(), []).get_pixels_with_options(width, height, 0, 1, 1.0 / scale, box)
            view = self._view(layout, [("#ffffff", "#ffffff", 1, False)])
            view.set_config("text-color", color)
            picture.patch(blanks[scale].diff(view.get_pixels_with_options(width, height, 0, 1, 1.0 / scale, box)))
        picture.write_png(path)
        print(f"{path}: {width} x {height} pixels at {self.resolution} um per pixel")


def pin_edge(design, box):
    x0, y0, x1, y1 = design.die
    distances = {"W": box[0] - x0, "E": x1 - box[2], "S": box[1] - y0, "N": y1 - box[3]}
    return min(distances, key=distances.get)


def draw_pins(canvas, design, die, length, layer_of):
    """Pins as ticks outside the die."""
    for name, box in design.pins.items():
        layer = layer_of(name)
        x0, y0, x1, y1 = (design.um(v) for v in box)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge = pin_edge(design, box)
        if edge == "W":
            canvas.box(layer, die[0] - length, y - 0.05, die[0], y + 0.05)
        elif edge == "E":
            canvas.box(layer, die[2], y - 0.05, die[2] + length, y + 0.05)
        elif edge == "S":
            canvas.box(layer, x - 0.05, die[1] - length, x + 0.05, die[1])
        else:
            canvas.box(layer, x - 0.05, die[3], x + 0.05, die[3] + length)


def draw_legend(canvas, entries, left, top, width, scale=1):
    """Swatches and their labels in rows from the top left; returns the bottom."""
    _, height = canvas.text_size("X", scale)
    x, y = left, top - height / 2
    for layer, color, label in entries:
        needed = height * 1.5 + canvas.text_size(label, scale)[0]
        if x > left and x + needed > left + width:
            x, y = left, y - 1.5 * height
        canvas.box(layer, x, y - 0.35 * height, x + 0.7 * height, y + 0.35 * height)
        canvas.text(color, label, x + height, y, scale)
        x += needed + 1.5 * height
    return y - height / 2


PIN_GROUPS = [("pkt_in", "packet in", "#2b7bba"), ("pkt_out", "packet out", "#17becf"),
              ("md_", "metadata", "#d62728"), ("ts_", "timestamp", "#2ca02c"),
              ("cfg_", "configuration", "#9467bd"), ("reg_", "register bus", "#ff7f0e"),
              ("tx_", "utilization", "#8c564b"), ("", "clock, reset, scan", "#555555")]


def pin_group(name):
    for prefix, group, _ in PIN_GROUPS:
        if name.startswith(prefix):
            return group


def draw_slice(design, args):
    um = design.um
    die = [um(v) for v in design.die]
    canvas = Canvas(args.resolution)
    logic = canvas.layer("#c9c9c9")
    registers = canvas.layer("#8fa8c8")
    macro_layer = canvas.layer("#fbe3cc", "#b5442c", width=2)
    outline = canvas.layer("#ffffff", "#404040", hollow=True)
    pin_layers = {group: canvas.layer(color) for _, group, color in PIN_GROUPS}

    canvas.box(outline, *die)
    macros = []
    for name, (master, box) in design.components.items():
        if PHYSICAL.match(master):
            continue
        x0, y0, x1, y1 = (um(v) for v in box)
        if args.lefs[master]["class"] == "BLOCK":
            macros.append((name, master, (x0, y0, x1, y1)))
        else:
            canvas.box(registers if REGISTER.match(master) else logic, x0, y0, x1, y1)
    for index, (name, master, (x0, y0, x1, y1)) in enumerate(sorted(macros)):
        canvas.box(macro_layer, x0, y0, x1, y1)
        lane = LANE.search(name)
        canvas.text("#b5442c", lane.group(1) if lane else str(index), (x0 + x1) / 2, (y0 + y1) / 2, 3, "centre")

    counts = {}
    for name in design.pins:
        group = pin_group(name)
        counts[group] = counts.get(group, 0) + 1
    tick = 2.0
    draw_pins(canvas, design, die, tick, lambda name: pin_layers[pin_group(name)])

    _, title_height = canvas.text_size("X", 2)
    title_y = die[3] + tick + title_height
    title = f"{args.title}, {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um"
    canvas.text("#202020", title, die[0], title_y, 2)
    entries = [(logic, "#202020", "logic"), (registers, "#202020", "registers and clock gates")]
    for master in sorted({master for _, master, _ in macros}):
        entries.append((macro_layer, "#202020", f"{master}, numbered by head buffer lane"))
    entries += [(pin_layers[group], "#202020", f"{group} pins ({counts[group]})")
                for _, group, _ in PIN_GROUPS if group in counts]
    bottom = draw_legend(canvas, entries, die[0], die[1] - tick - 1.0, die[2] - die[0])
    right = max(die[2] + tick + 1.0, die[0] + canvas.text_size(title, 2)[0] + 1.0)
    canvas.save(args.out, (die[0] - tick - 1.0, bottom - 1.0, right, title_y + title_height))


def trace_runs(design, lefs):
    """Nets of each md run: from an md input through its repeaters to the stage, and
    from the stage's last repeater to an md output."""
    ends, nets_of = design.connectivity()
    run_link = {}
    md_pins = {}
    for pin in design.pins:
        match = MD_PIN.match(pin)
        if not match or pin not in nets_of.get(None, {}):
            continue
        link = int(match.group(1))
        md_pins[pin] = link
        upstream = match.group(2) == "ready"
        todo = [nets_of[None][pin]]
        while todo:
            net = todo.pop()
            run_link[net] = link
            for component, term in ends[net]:
                if component is None or STAGE.match(component):
                    continue
                master = lefs[design.components[component][0]]
                if not REPEATER.match(master["name"]) or (term in master["outputs"]) != upstream:
                    continue
                todo += [other for pin_name, other in nets_of[component].items()
                         if (pin_name in master["outputs"]) != upstream and other not in run_link]
    return run_link, md_pins


def draw_top(design, args):
    um = design.um
    die = [um(v) for v in design.die]
    canvas = Canvas(args.resolution)
    cells = canvas.layer("#b8b8b8")
    # runs of the northmost links first, so that over each slice the runs that end just
    # north of it lie on top
    run_layers = {link: canvas.layer(tint(LINK_COLORS[link], 0.5)) for link in reversed(range(len(LINK_COLORS)))}
    slices = canvas.layer("#ffffff", "#303030", width=2, hollow=True)
    outline = canvas.layer("#ffffff", "#404040", hollow=True)
    other_pins = canvas.layer("#909090")
    stage_layers = [canvas.layer(color) for color in LINK_COLORS]
    paper = canvas.layer("#ffffff")

    canvas.box(outline, *die)
    stage_boxes = {}
    blocks = []
    for name, (master, box) in design.components.items():
        if PHYSICAL.match(master):
            continue
        x0, y0, x1, y1 = (um(v) for v in box)
        if args.lefs[master]["class"] == "BLOCK":
            blocks.append((y0, name, (x0, y0, x1, y1)))
            continue
        stage = STAGE.match(name)
        if stage:
            link = int(stage.group(1))
            canvas.box(stage_layers[link], x0, y0, x1, y1)
            known = stage_boxes.get(link, (x0, y0, x1, y1))
            stage_boxes[link] = (min(known[0], x0), min(known[1], y0), max(known[2], x1), max(known[3], y1))
        else:
            canvas.box(cells, x0, y0, x1, y1)
    if not stage_boxes:
        raise SystemExit(f"{design.path}: no md stage instances")

    run_link, md_pins = trace_runs(design, args.lefs)
    if args.bare:
        run_link = {}
    for net, x0, y0, x1, y1 in design.segments(set(run_link), args.run_layer):
        canvas.line(run_layers[run_link[net]], um(x0), um(y0), um(x1), um(y1), 0.05)

    blocks.sort()
    for _, name, (x0, y0, x1, y1) in blocks:
        canvas.box(slices, x0, y0, x1, y1)
        if args.bare:
            continue
        width, height = canvas.text_size(name, 2)
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        canvas.box(paper, middle_x - width / 2 - 1, middle_y - height / 2, middle_x + width / 2 + 1, middle_y + height / 2)
        canvas.text("#606060", name, middle_x, middle_y, 2, "centre")

    tick = 2.0
    draw_pins(canvas, design, die, tick,
              lambda name: stage_layers[md_pins[name]] if name in md_pins else other_pins)
    if args.bare:
        canvas.save(args.out, (die[0] - tick, die[1] - tick, die[2] + tick, die[3] + tick))
        return

    # stage labels beside the die, stacked where two stages share a channel
    _, height = canvas.text_size("X", 2)
    labels_x = die[2] + tick + 1.0
    rows = {}
    for link, (x0, y0, x1, y1) in sorted(stage_boxes.items()):
        rows.setdefault(round((y0 + y1) / 2 / 5), []).append(link)
    for links in rows.values():
        middle = sum((stage_boxes[link][1] + stage_boxes[link][3]) / 2 for link in links) / len(links)
        for row, link in enumerate(reversed(links)):
            y = middle + (row - (len(links) - 1) / 2) * 1.2 * height
            canvas.box(stage_layers[link], labels_x, y - 0.35 * height, labels_x + 0.7 * height, y + 0.35 * height)
            canvas.text(LINK_COLORS[link], f"link {link}", labels_x + height, y, 2)
    right = labels_x + height + canvas.text_size("link 0", 2)[0] + 2.0

    title_y = die[3] + tick + height
    title = f"{args.title}, {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um"
    canvas.text("#202020", title, die[0], title_y, 2)
    right = max(right, die[0] + canvas.text_size(title, 2)[0] + 1.0)
    entries = [(cells, "#202020", "top cells"), (stage_layers[0], "#202020", "md stage cells, by link")]
    if run_link:
        entries.append((run_layers[0], "#202020", f"md runs on {args.run_layer}, by link"))
    bottom = draw_legend(canvas, entries, die[0], die[1] - tick - 1.0, right - die[0], 2)
    canvas.save(args.out, (die[0] - tick - 1.0, bottom - 1.0, right, title_y + height))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--resolution", type=float, default=0.25, help="um per pixel")
    parser.add_argument("--run-layer", default="M7")
    parser.add_argument("--bare", action="store_true", help="top without labels, for a small picture")
    args = parser.parse_args()

    args.lefs = read_lefs(args.lef)
    design = Def(args.def_file, args.lefs)
    if args.level == "slice":
        draw_slice(design, args)
    else:
        draw_top(design, args)


if __name__ == "__main__":
    sys.exit(main())
