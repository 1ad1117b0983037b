#!/usr/bin/env python3
# ==========================================================================
# abstract_lef.py  Hand-off LEF of a level, checked against its layout
# ==========================================================================
# Usage: abstract_lef.py ABSTRACT.lef LAYOUT.def OUT.lef --obstructions M1-M7
#                        --power M8,M9 [--power-from-layout]
# Exit 0 when the LEF passes and is written, 1 when a check fails, 2 on an
# input that is missing or cannot be read.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import Def, InputError, Verdicts, main_guard

METAL = re.compile(r"^M(\d+)$")
RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;")
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}


def layer_range(text):
    """M1-M7 or M8,M9 as a list of layer names."""
    layers = []
    for part in text.split(","):
        match = re.match(r"^M(\d+)(?:-M(\d+))?$", part.strip())
        if not match:
            raise InputError(f"unparsed layer list: {text}")
        low = int(match.group(1))
        high = int(match.group(2) or low)
        layers.extend(f"M{index}" for index in range(low, high + 1))
    return layers


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------
class Abstract:
    """One MACRO of a LEF, kept as lines so that its pins and obstructions
    can be replaced."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"cannot read {path}")
        with open(path, encoding="ascii", errors="replace") as handle:
            self.lines = handle.read().splitlines()
        self.path = path
        self.name = None
        self.size = None
        self.pins = {}
        self.pin_spans = {}
        self.obstructions = {}
        self.obstruction_span = None
        self.parse()

    def parse(self):
        pin = None
        in_obstructions = False
        layer = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                if self.name is not None:
                    raise InputError(f"{self.path}: more than one MACRO")
                self.name = words[1]
            elif words[0] == "SIZE":
                match = re.match(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
                if not match:
                    raise InputError(f"{self.path}: unparsed SIZE line: {line.strip()}")
                self.size = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "PIN" and len(words) == 2 and pin is None and not in_obstructions:
                pin = words[1]
                self.pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                self.pin_spans[pin] = [number, None]
            elif words[0] == "OBS":
                in_obstructions = True
                self.obstruction_span = [number, None]
            elif pin is not None and words[0] == "DIRECTION":
                self.pins[pin]["direction"] = words[1].rstrip(";")
            elif pin is not None and words[0] == "USE":
                self.pins[pin]["use"] = words[1].rstrip(";")
            elif words[0] == "LAYER" and (pin is not None or in_obstructions):
                layer = words[1].rstrip(";")
            elif words[0] == "RECT" and (pin is not None or in_obstructions):
                match = RECT.match(line)
                if not match:
                    raise InputError(f"{self.path}: unparsed RECT line: {line.strip()}")
                box = tuple(float(value) for value in match.groups())
                if pin is not None:
                    self.pins[pin]["shapes"].append((layer, box))
                else:
                    self.obstructions.setdefault(layer, []).append(box)
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] == pin:
                self.pin_spans[pin][1] = number
                pin = None
            elif words[0] == "END" and in_obstructions and len(words) == 1:
                self.obstruction_span[1] = number
                in_obstructions = False
        if self.name is None or self.size is None:
            raise InputError(f"{self.path}: no MACRO with a SIZE")
        if pin is not None or in_obstructions:
            raise InputError(f"{self.path}: ends inside a PIN or OBS statement")

    def replace_supplies(self, straps, power_layers):
        """Supply pins from the layout's straps on the power layers, and no
        obstruction on those layers."""
        replaced = {}
        for name, use in SUPPLY_PINS.items():
            if name not in self.pin_spans:
                raise InputError(f"{self.path}: no {name} pin to replace")
            block = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
            for layer in power_layers:
                boxes = straps.get(name, {}).get(layer, [])
                if not boxes:
                    continue
                block.append(f"      LAYER {layer} ;")
                block.extend(f"        RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in boxes)
            block.extend(["    END", f"  END {name}"])
            replaced[self.pin_spans[name][0]] = (self.pin_spans[name][1], block)

        if self.obstruction_span is not None:
            start, stop_at = self.obstruction_span
            kept = [self.lines[start]]
            layer = None
            for line in self.lines[start + 1:stop_at]:
                words = line.split()
                if words and words[0] == "LAYER":
                    layer = words[1].rstrip(";")
                if layer not in power_layers:
                    kept.append(line)
            kept.append(self.lines[stop_at])
            replaced[start] = (stop_at, kept)

        lines = []
        number = 0
        while number < len(self.lines):
            if number in replaced:
                stop_at, block = replaced[number]
                lines.extend(block)
                number = stop_at + 1
            else:
                lines.append(self.lines[number])
                number += 1
        self.lines = lines
        self.pins = {}
        self.pin_spans = {}
        self.obstructions = {}
        self.obstruction_span = None
        self.name = None
        self.parse()

    def write(self, path):
        text = "\n".join(self.lines) + "\n"
        if os.path.isfile(path):
            with open(path, encoding="ascii", errors="replace") as handle:
                if handle.read() == text:
                    return
        with open(path + ".new", "w", encoding="ascii") as handle:
            handle.write(text)
        os.replace(path + ".new", path)


# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
def supply_straps(layout, power_layers):
    """{net: {layer: [box]}} of the supply nets' wires on the power layers,
    in um and within the die. Special wires end at their points."""
    found = {}
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    die_x1, die_y1, die_x2, die_y2 = layout.die
    for entry in layout.entries("SPECIALNETS"):
        match = re.match(r"^- (\S+)", entry)
        if not match or match.group(1) not in SUPPLY_PINS:
            continue
        net = match.group(1)
        for layer, width, x1, y1, x2, y2 in segment.findall(entry):
            if layer not in power_layers or int(width) == 0:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = layout.microns((x1, y1, x2, y2))
            half = int(width) / layout.dbu / 2
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            elif x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                raise InputError(f"{layout.path}: {net} has a diagonal wire on {layer}")
            box = (max(box[0], die_x1), max(box[1], die_y1), min(box[2], die_x2), min(box[3], die_y2))
            found.setdefault(net, {}).setdefault(layer, []).append(tuple(round(value, 4) for value in box))
    return found


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def first_names(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def check(abstract, layout, obstruction_layers, power_layers, verdicts):
    width, height = abstract.size
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    verdicts.report("outline",
                    abstract.name == layout.design and abs(width - die_width) < 1e-3 and abs(height - die_height) < 1e-3,
                    f"{abstract.name} {width:.3f} x {height:.3f} um, layout {layout.design} "
                    f"{die_width:.3f} x {die_height:.3f} um")

    # Signal pins against the layout's ports
    ports = set()
    for entry in layout.entries("PINS"):
        match = re.match(r"^- (\S+) \+ NET \S+", entry)
        if not match:
            raise InputError(f"{layout.path}: unparsed pin: {entry[:160]}")
        use = re.search(r"\+ USE (\w+)", entry)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            ports.add(match.group(1))
    signal_pins = {name for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = ports - signal_pins
    extra = signal_pins - ports
    detail = f"{len(signal_pins)} signal pins, {len(ports)} ports"
    if missing:
        detail += f"; no pin for {first_names(missing)}"
    if extra:
        detail += f"; no port for {first_names(extra)}"
    verdicts.report("pins", not missing and not extra, detail)

    unshaped = [name for name in signal_pins if not abstract.pins[name]["shapes"]]
    off_metal = [name for name in signal_pins
                 if any(not METAL.match(layer or "") for layer, _ in abstract.pins[name]["shapes"])]
    undirected = [name for name in signal_pins if abstract.pins[name]["direction"] not in ("INPUT", "OUTPUT", "INOUT")]
    detail = "every signal pin has a direction and a metal shape"
    if unshaped or off_metal or undirected:
        detail = "; ".join(text for text in (
            f"no shape: {first_names(unshaped)}" if unshaped else "",
            f"shape off metal: {first_names(off_metal)}" if off_metal else "",
            f"no direction: {first_names(undirected)}" if undirected else "") if text)
    verdicts.report("pin_shapes", not (unshaped or off_metal or undirected), detail)

    metals = sorted((layer for layer in abstract.obstructions if METAL.match(layer)), key=lambda name: int(name[1:]))
    verdicts.report("obstructions", metals == obstruction_layers,
                    f"metal obstructions on {' '.join(metals) or 'none'}, expected {' '.join(obstruction_layers)}")

    for name, use in SUPPLY_PINS.items():
        pin = abstract.pins.get(name)
        if pin is None:
            verdicts.report(f"supply_{name}", False, f"no {name} pin")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]}, key=lambda text: int(text[1:]) if METAL.match(text) else 0)
        verdicts.report(f"supply_{name}", pin["use"] == use and layers == power_layers,
                        f"USE {pin['use']}, {len(pin['shapes'])} shapes on {' '.join(layers) or 'no layer'}, "
                        f"expected USE {use} on {' '.join(power_layers)}")


def summary(abstract, verdicts):
    directions = {}
    layers = {}
    for pin in abstract.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        directions[pin["direction"]] = directions.get(pin["direction"], 0) + 1
        for layer in {layer for layer, _ in pin["shapes"]}:
            layers[layer] = layers.get(layer, 0) + 1
    verdicts.info("signal_pins", ", ".join(f"{count} {direction.lower()}" for direction, count in sorted(directions.items())))
    verdicts.info("pin_layers", ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    verdicts.info("obstruction_layers", " ".join(abstract.obstructions))
    for name in SUPPLY_PINS:
        if name in abstract.pins:
            shapes = {}
            for layer, _ in abstract.pins[name]["shapes"]:
                shapes[layer] = shapes.get(layer, 0) + 1
            verdicts.info(f"{name}_shapes", ", ".join(f"{layer} {count}" for layer, count in shapes.items()))


def main(arguments):
    parser = argparse.ArgumentParser(prog="abstract_lef.py")
    parser.add_argument("abstract")
    parser.add_argument("layout")
    parser.add_argument("output")
    parser.add_argument("--obstructions", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--power-from-layout", action="store_true")
    options = parser.parse_args(arguments)
    obstruction_layers = layer_range(options.obstructions)
    power_layers = layer_range(options.power)

    abstract = Abstract(options.abstract)
    layout = Def(options.layout)
    if options.power_from_layout:
        straps = supply_straps(layout, power_layers)
        abstract.replace_supplies(straps, power_layers)

    verdicts = Verdicts(f"abstract_{layout.design}", "ABSTRACT CHECK")
    summary(abstract, verdicts)
    check(abstract, layout, obstruction_layers, power_layers, verdicts)
    status = verdicts.finish()
    if status == 0:
        abstract.write(options.output)
    elif os.path.exists(options.output):
        os.remove(options.output)
    return status


if __name__ == "__main__":
    main_guard(main)
