# ==========================================================================
# layout_files.py  DEF, LEF and settings readers for layout checks
# ==========================================================================

import fnmatch
import hashlib
import math
import os
import re
import sys

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
PROJECT_DIR = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
THRESHOLD_FLAVORS = ("R", "L", "SL")

# Masters that are no standard cells
BLOCK_MASTERS = ("hwd_regfile", "fakeregfile_128x64", "fakeram7_64x256", "droop_thermal_sensor")
STD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
FILL_CELL = re.compile(r"^(FILLER|DECAP)")

# A placed component, as the layout writes it
COMPONENT = re.compile(r"^- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)"
                       r"(?: \+ HALO (?:SOFT )?-?\d+ -?\d+ -?\d+ -?\d+)?(?: \+ WEIGHT \d+)?$")


class InputError(Exception):
    pass


def stop(text):
    print(f"ERROR: {text}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    with open(path, encoding="ascii", errors="replace") as handle:
        return handle.read()


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
def settings(level):
    """Plain values of flow/LEVEL/settings.tcl, as strings."""
    path = os.path.join(PROJECT_DIR, "flow", level, "settings.tcl")
    values = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^set\s+(\w+)\s+([-\w.]+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def setting_number(values, name):
    if name not in values:
        raise InputError(f"settings give no {name}")
    return float(values[name])


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------
def place_box(box, width, height, x, y, orient):
    """A box in a master's frame, placed at (x y) in the given orientation."""
    x1, y1, x2, y2 = box
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((px, py))
        elif orient == "S":
            corners.append((width - px, height - py))
        elif orient == "FN":
            corners.append((width - px, py))
        elif orient == "FS":
            corners.append((px, height - py))
        elif orient == "W":
            corners.append((height - py, px))
        elif orient == "E":
            corners.append((py, width - px))
        elif orient == "FW":
            corners.append((height - py, width - px))
        elif orient == "FE":
            corners.append((py, px))
        else:
            raise InputError(f"unknown orientation {orient}")
    (ax1, ay1), (ax2, ay2) = corners
    return (x + min(ax1, ax2), y + min(ay1, ay2), x + max(ax1, ax2), y + max(ay1, ay2))


def overlaps(a, b, slack=0.0):
    return a[0] < b[2] - slack and a[2] > b[0] + slack and a[1] < b[3] - slack and a[3] > b[1] + slack


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------
def standard_lefs():
    return [os.path.join(PLATFORM_DIR, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in THRESHOLD_FLAVORS]


def read_lef(paths, pin_masters=()):
    """{master: (width, height, class)} and {master: {pin: [(layer, box)]}} for pin_masters."""
    sizes = {}
    pins = {}
    for path in paths:
        name = None
        pin = None
        master_class = "CORE"
        layer = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name, pin, master_class = words[1], None, "CORE"
                if name in pin_masters:
                    pins[name] = {}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and len(words) >= 2:
                master_class = words[1].rstrip(";")
            elif words[0] == "SIZE":
                match = re.match(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
                if not match:
                    raise InputError(f"{path}: unparsed SIZE line: {line.strip()}")
                sizes[name] = [float(match.group(1)), float(match.group(2)), master_class]
            elif words[0] == "PIN" and name in pin_masters and len(words) >= 2:
                pin = words[1]
                pins[name][pin] = []
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER" and pin is not None and len(words) >= 2:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                match = re.match(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;", line)
                if not match:
                    raise InputError(f"{path}: unparsed RECT line: {line.strip()}")
                pins[name][pin].append((layer, tuple(float(value) for value in match.groups())))
            elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                if name not in sizes:
                    raise InputError(f"{path}: no SIZE for {name}")
                sizes[name][2] = master_class
                name = None
    return {name: tuple(size) for name, size in sizes.items()}, pins


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if not match:
            raise InputError(f"{path}: no UNITS")
        self.dbu = float(match.group(1))
        match = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", self.text, re.M)
        if not match:
            raise InputError(f"{path}: no DIEAREA")
        values = [int(value) / self.dbu for value in re.findall(r"-?\d+", match.group(1))]
        xs, ys = values[0::2], values[1::2]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        self.die_is_rectangle = len(xs) == 2 or (len(xs) == 4 and len(set(xs)) == 2 and len(set(ys)) == 2)
        match = re.search(r"^DESIGN (\S+) ;", self.text, re.M)
        self.design = match.group(1) if match else ""

    def entries(self, name):
        """The entries of a section, each joined onto one line without its ';'."""
        start = self.text.find(f"\n{name} ")
        stop_at = self.text.find(f"\nEND {name}\n", start + 1)
        if start < 0 or stop_at < 0:
            raise InputError(f"{self.path}: no {name} section")
        body = self.text[self.text.find("\n", start + 1) + 1:stop_at]
        pieces = body.split(";")
        if pieces[-1].strip():
            raise InputError(f"{self.path}: {name} ends inside an entry")
        return [" ".join(piece.split()) for piece in pieces[:-1] if piece.strip()]

    def microns(self, values):
        return [int(value) / self.dbu for value in values]

    def components(self, sizes):
        """[(name, master, orient, box)] of every component."""
        found = []
        for entry in self.entries("COMPONENTS"):
            match = COMPONENT.match(entry)
            if not match:
                raise InputError(f"{self.path}: unparsed or unplaced component: {entry[:160]}")
            name, master, status, x, y, orient = match.groups()
            if master not in sizes:
                raise InputError(f"{self.path}: no LEF size for {master} ({name})")
            width, height, master_class = sizes[master]
            x, y = self.microns((x, y))
            found.append((name, master, orient, place_box((0, 0, width, height), width, height, x, y, orient)))
        return found

    def pins(self):
        """{pin: (net, use, [(layer, box)])} with placed shapes."""
        found = {}
        shape_pattern = re.compile(r"\+ LAYER (\S+) (?:\+ (?:MASK|SPACING|DESIGNRULEWIDTH) \S+ )?"
                                   r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
        for entry in self.entries("PINS"):
            match = re.match(r"^- (\S+) \+ NET (\S+)", entry)
            if not match:
                raise InputError(f"{self.path}: unparsed pin: {entry[:160]}")
            name, net = match.groups()
            use = re.search(r"\+ USE (\w+)", entry)
            use = use.group(1) if use else "SIGNAL"
            ports = entry.split("+ PORT")
            if len(ports) > 1:
                ports = ports[1:]
            shapes = []
            for port in ports:
                port_shapes = shape_pattern.findall(port)
                placement = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not port_shapes and use in ("POWER", "GROUND"):
                    continue
                if not port_shapes or not placement:
                    raise InputError(f"{self.path}: pin {name} has an unplaced or unparsed port: {port[:160]}")
                px, py = self.microns(placement.groups()[:2])
                for layer, x1, y1, x2, y2 in port_shapes:
                    box = place_box(self.microns((x1, y1, x2, y2)), 0, 0, px, py, placement.group(3))
                    shapes.append((layer, box))
            found[name] = (net, use, shapes)
        return found

    def nets(self):
        """{net: ([(instance or PIN, pin)], routing text)}."""
        found = {}
        pattern = re.compile(r"^- (\S+)((?: \( [^()]+ \))*)(.*)$")
        for entry in self.entries("NETS"):
            match = pattern.match(entry)
            if not match:
                raise InputError(f"{self.path}: unparsed net: {entry[:160]}")
            net, connections, routing = match.groups()
            pairs = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", connections)
            if len(pairs) != connections.count("("):
                raise InputError(f"{self.path}: unparsed connections of {net}")
            found[net] = (pairs, routing)
        return found


def wire_length(routing, dbu, path):
    """Length in um of the routed segments of one net's routing text."""
    total = 0.0
    statements = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", routing)
    for statement in statements[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) < 2:
                    raise InputError(f"{path}: unparsed route point in {statement[:120]}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                index = close + 1
            elif word == "+":
                break
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            total += math.hypot(x2 - x1, y2 - y1) / dbu
    return total


def abstract_matches(sizes, master, layout):
    """Whether a block's LEF outline is the die of its own layout, and both sizes."""
    width, height = sizes[master][:2]
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    same = abs(width - die_width) < 1e-3 and abs(height - die_height) < 1e-3
    return same, f"abstract {width:.3f} x {height:.3f} um, layout {die_width:.3f} x {die_height:.3f} um"


# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------
class Verdicts:
    """PASS, FAIL or OPEN for each item. A miss listed in signoff/pending
    under PREFIX.ITEM is OPEN, and a listed item that passes fails, so that
    the row is removed once the miss is mended. ITEM may hold *."""

    def __init__(self, prefix, title):
        self.prefix = prefix
        self.title = title
        self.failures = 0
        self.open_items = 0
        self.pending = set()
        # A bad case names an empty list, so that its faults are never pending.
        pending_path = os.environ.get("LAYOUT_PENDING", os.path.join(PROJECT_DIR, "signoff", "pending"))
        if os.path.isfile(pending_path):
            for line in read_text(pending_path).splitlines():
                match = re.match(rf"^{re.escape(prefix)}\.(\S+)\s+\S", line)
                if match:
                    self.pending.add(match.group(1))

    def report(self, name, ok, detail):
        listed = any(fnmatch.fnmatchcase(name, pattern) for pattern in self.pending)
        if ok and listed:
            verdict = "FAIL"
            detail += "; listed as pending but passes"
        elif listed:
            verdict = "OPEN"
        else:
            verdict = "PASS" if ok else "FAIL"
        print(f"{verdict:<4}  {name:<24} {detail}")
        if verdict == "FAIL":
            self.failures += 1
        elif verdict == "OPEN":
            self.open_items += 1

    def info(self, name, detail):
        print(f"{'INFO':<4}  {name:<24} {detail}")

    def finish(self):
        if self.failures:
            print(f"{self.title} FAILED ({self.failures})")
        elif self.open_items:
            print(f"{self.title} OPEN ({self.open_items} pending)")
        else:
            print(f"{self.title} PASSED")
        return 1 if self.failures else 0


def main_guard(main):
    """Exit 2 on a missing or unreadable input, and on any crash."""
    try:
        sys.exit(main(sys.argv[1:]))
    except InputError as error:
        stop(str(error))
    except SystemExit:
        raise
    except BaseException as error:
        stop(f"crashed: {type(error).__name__}: {error}")
