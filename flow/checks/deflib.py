"""Small DEF and report readers shared by the flow checks."""

import re
import sys


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def run(check):
    """Run a check function, print its verdict and exit with its status."""
    name = check.__module__ if check.__module__ != "__main__" else sys.argv[0]
    try:
        notes = check()
    except CheckFailed as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {name}: could not read its input ({error})")
        sys.exit(1)
    for note in notes or []:
        print(f"  {note}")
    print(f"PASS {name}")


def run_setup(prepare, args):
    """Run the set-up step of a simulation check and return its exit status.

    The verdict belongs to the simulation, so this prints what the step found
    without a pass line.
    """
    try:
        notes = prepare(args)
    except CheckFailed as error:
        print(f"FAIL {sys.argv[0]} prepare: {error}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {sys.argv[0]} prepare: could not read its input ({error})")
        return 1
    for note in notes:
        print(f"  {note}")
    print(f"wrote {args.out}")
    return 0


def read_key_values(path, keys):
    """Read a report of 'key value...' lines. Every line must be known."""
    values = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key not in keys:
                fail(f"{path}:{number}: unknown line '{line.strip()}'")
            values.setdefault(key, []).append(words[1:])
    missing = [key for key in keys if keys[key] and key not in values]
    if missing:
        fail(f"{path}: missing {', '.join(missing)}")
    return values


class Def:
    """The parts of a DEF file that the checks need."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.site_step = None
        self.tracks = {}
        self.components = {}
        self.pins = {}
        with open(path) as source:
            text = source.read()
        self._parse(text)

    def _parse(self, text):
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            fail(f"{self.path}: no UNITS or DIEAREA")
        self.units = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
            site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((int(x), int(y), int(x) + int(count_x) * int(step_x)))
            self.site_step = int(step_x)
        # rows are one site high, and the site height is the pitch of their y
        heights = sorted({row[1] for row in self.rows})
        height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
        self.rows = [(x, y, right, y + height) for x, y, right in self.rows]
        for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
            axis, start, count, step, layer = track.groups()
            self.tracks.setdefault((layer, axis), []).append((int(start), int(step)))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))

    def _section(self, text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            fail(f"{self.path}: no {name} section")
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]

    def _components(self, statements):
        for statement in statements:
            words = statement.split()
            if words[0] != "-":
                fail(f"{self.path}: cannot read component '{statement[:60]}'")
            name = words[1].replace("\\", "")
            place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
            self.components[name] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(value) for value in halo.groups()) if halo else None,
            }

    def _pins(self, statements):
        for statement in statements:
            words = statement.split()
            if words[0] != "-":
                fail(f"{self.path}: cannot read pin '{statement[:60]}'")
            name = words[1].replace("\\", "")
            use = re.search(r"\+ USE (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "layers": layers,
            }

    def core(self):
        """The core is the box around all rows, which the macros cut but never shorten."""
        if not self.rows:
            fail(f"{self.path}: no rows")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def read_lef_macro(path, name):
    """Size and signal pin rectangles of one LEF macro, in microns."""
    with open(path) as source:
        text = source.read()
    match = re.search(rf"^MACRO {re.escape(name)}\b(.*?)^END {re.escape(name)}\b", text, re.M | re.S)
    if not match:
        fail(f"{path}: no macro {name}")
    body = match.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", body, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;", pin.group(2))]
        layers = re.findall(r"LAYER (\S+) ;", pin.group(2))
        pins[pin.group(1)] = (layers[0] if layers else None, rects)
    return float(size.group(1)), float(size.group(2)), pins
