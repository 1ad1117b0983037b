#!/usr/bin/env python3
# ==========================================================================
# handoff_netlist.py  Top netlist files with partition and sensor stub
# ==========================================================================
# Usage: handoff_netlist.py TOP.v PARTITION.v SENSOR.lib FOLDER
# Writes one file for each module and TOP.f, which lists them in order.
# Exit 0 when they are written, 2 on an input that is missing or cannot be
# read.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import InputError, main_guard, read_text

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]", re.M)


def modules(path, text):
    names = MODULE.findall(text)
    if not names:
        raise InputError(f"{path}: no module")
    if len(names) != len(set(names)):
        raise InputError(f"{path}: a module is defined twice")
    return names


def liberty_ports(path):
    """(cell, [(direction, width, name)]) of a Liberty file of one cell, in
    the order of its pins and buses."""
    text = read_text(path)
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not cell:
        raise InputError(f"{path}: no cell")
    widths = {}
    for name, body in re.findall(r"^\s*type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text, re.M):
        low = re.search(r"bit_from\s*:\s*(\d+)", body)
        high = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not low or not high:
            raise InputError(f"{path}: bus type {name} has no bit range")
        widths[name] = (int(low.group(1)), int(high.group(1)))

    ports = []
    body = text[cell.end():]
    for kind, name in re.findall(r"^\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
        start = re.search(rf"^\s*{kind}\s*\(\s*\"?{name}\"?\s*\)\s*\{{", body, re.M).end()
        direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", body[start:])
        if not direction or direction.group(1) not in ("input", "output", "inout"):
            raise InputError(f"{path}: {kind} {name} has no direction")
        width = None
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", body[start:])
            if not bus_type or bus_type.group(1) not in widths:
                raise InputError(f"{path}: bus {name} has no known bus_type")
            width = widths[bus_type.group(1)]
        ports.append((direction.group(1), width, name))
    if not ports:
        raise InputError(f"{path}: cell {cell.group(1)} has no pins")
    return cell.group(1), ports


def black_box(cell, ports):
    lines = [f"// {cell}: black box. The analog block has no netlist, only these ports,",
             "// whose timing, abstract and model are handed off beside it.",
             "(* blackbox *)",
             f"module {cell} ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        bits = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {direction:<6} {bits}{name};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write(path, text):
    """Writes the file only when its content changes, so that the checks
    behind it do not rerun."""
    if os.path.isfile(path) and read_text(path) == text:
        return
    with open(path + ".new", "w", encoding="ascii") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


def main(arguments):
    if len(arguments) != 4:
        raise InputError("usage: handoff_netlist.py TOP.v PARTITION.v SENSOR.lib FOLDER")
    top_path, partition_path, sensor_path, folder = arguments
    top = read_text(top_path)
    partition = read_text(partition_path)
    cell, ports = liberty_ports(sensor_path)

    top_modules = modules(top_path, top)
    partition_modules = modules(partition_path, partition)
    if len(top_modules) != 1 or len(partition_modules) != 1:
        raise InputError(f"{top_path} and {partition_path} must each hold one module")
    names = top_modules + partition_modules + [cell]
    if len(names) != len(set(names)):
        raise InputError(f"{top_path}, {partition_path} and {sensor_path} name the same module")
    for name in names[1:]:
        if not re.search(rf"^\s*{re.escape(name)}\s+\S+\s*\(", top, re.M):
            raise InputError(f"{top_path} has no instance of {name}")

    # One file a module, so that a timer can take the top alone with the
    # partition and the sensor by their timing views.
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, f"{names[0]}.v"), top)
    write(os.path.join(folder, f"{names[1]}.v"), partition)
    write(os.path.join(folder, f"{cell}.v"), black_box(cell, ports))
    write(os.path.join(folder, f"{names[0]}.f"), "".join(f"{name}.v\n" for name in reversed(names)))
    print(f"{folder}: {' '.join(f'{name}.v' for name in names)} and {names[0]}.f")
    return 0


if __name__ == "__main__":
    main_guard(main)
