#!/usr/bin/env python3
# ==========================================================================
# cell_models.py  Simulation models of library cells from Liberty
# ==========================================================================

import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
LIBERTY_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!*+^&|()]))")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.storage = []
        self.clock_gate = None
        self.statetable = False


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            handle = opener(path, "rt")
            lines = handle.readlines()
            handle.close()
        except OSError as error:
            sys.exit(f"FAIL  library: cannot read {path}: {error}")
        stack = []
        cell = None
        for line in lines:
            group = GROUP.match(line)
            if group:
                kind, args = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, args))
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(args) if args in wanted else None
                    if cell:
                        cells[args] = cell
                elif cell and len(stack) == 3:
                    if kind in ("pin", "pg_pin"):
                        pass
                    elif kind in ("ff", "latch"):
                        cell.storage.append([kind, [name.strip() for name in args.split(",")], {}])
                    elif kind == "statetable":
                        cell.statetable = True
            elif cell and len(stack) in (2, 3):
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.groups()
                    kind, args = stack[-1]
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell.clock_gate = value.strip()
                    elif kind == "pin" and key == "direction":
                        cell.pins[args] = value.strip()
                    elif kind == "pin" and key in ("function", "state_function"):
                        cell.functions[args] = value.strip()
                    elif kind in ("ff", "latch"):
                        cell.storage[-1][2][key] = value.strip()
            depth = line.count("{") - line.count("}") - (1 if group else 0)
            for _ in range(-depth):
                if not stack:
                    sys.exit(f"FAIL  library: {path}: unbalanced braces")
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
    return cells


def expression(text, cell):
    """A Liberty function as a Verilog expression."""
    result = []
    position = 0
    previous = "operator"
    while position < len(text.rstrip()):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{cell}: cannot read function '{text}'")
        name, constant, symbol = match.groups()
        position = match.end()
        if name or constant:
            if previous == "operand":
                raise ValueError(f"{cell}: implicit AND in '{text}'")
            result.append(name if name else f"1'b{constant}")
            previous = "operand"
        elif symbol == ")":
            result.append(")")
            previous = "operand"
        else:
            result.append({"!": "~", "*": "&", "+": "|"}.get(symbol, symbol))
            previous = "operator"
    return " ".join(result)


def model(cell, delay):
    signal_pins = [pin for pin, direction in cell.pins.items() if direction in ("input", "output")]
    inputs = [pin for pin in signal_pins if cell.pins[pin] == "input"]
    outputs = [pin for pin in signal_pins if cell.pins[pin] == "output"]
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell.clock_gate:
        # Latch open while the clock is low, as the cell's state table gives.
        if cell.clock_gate != "latch_posedge_precontrol" or set(signal_pins) != {"CLK", "ENA", "SE", "GCLK"}:
            raise ValueError(f"{cell.name}: clock gate of kind {cell.clock_gate} is not modelled")
        lines += ["  reg IQ;",
                  f"  always @(CLK or ENA or SE) if (!CLK) IQ <= #({delay}) ENA | SE;",
                  "  assign GCLK = CLK & IQ;",
                  "endmodule"]
        return "\n".join(lines)
    if cell.statetable:
        raise ValueError(f"{cell.name}: state table without a clock gate is not modelled")

    for kind, names, attributes in cell.storage:
        state, complement = names
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        if kind == "ff":
            if set(attributes) - {"clocked_on", "next_state", "power_down_function"}:
                raise ValueError(f"{cell.name}: flop with set or clear is not modelled")
            clock = attributes["clocked_on"]
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines.append(f"  always @({edge} {clock.lstrip('!')}) "
                         f"{state} <= #({delay}) {expression(attributes['next_state'], cell.name)};")
        else:
            if set(attributes) - {"enable", "data_in", "power_down_function"}:
                raise ValueError(f"{cell.name}: latch with set or clear is not modelled")
            enable = expression(attributes["enable"], cell.name)
            data = expression(attributes["data_in"], cell.name)
            lines.append(f"  always @* if ({enable}) {state} <= #({delay}) {data};")

    for pin in outputs:
        if pin not in cell.functions:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(cell.functions[pin], cell.name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the cells a netlist uses.")
    parser.add_argument("--cells", required=True, help="cell list of scan_chains.py or reset_x.py")
    parser.add_argument("--provided", default="", help="comma-separated modules modelled elsewhere")
    parser.add_argument("--delay", default="0.001", help="clock-to-output of storage cells, in ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()

    provided = {name for name in options.provided.split(",") if name}
    try:
        with open(options.cells) as handle:
            entries = [line.split() for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"FAIL  cells: {error}")
    wanted = {entry[0] for entry in entries if entry[0] not in provided}
    physical = {entry[0] for entry in entries if entry[1:] == ["physical"]}

    cells = read_liberty(options.libraries, wanted)
    models = []
    missing = []
    for name in sorted(wanted):
        if name in cells:
            try:
                models.append(model(cells[name], options.delay))
            except ValueError as error:
                sys.exit(f"FAIL  cell model: {error}")
        elif name in physical:
            models.append(f"module {name};\nendmodule")
        else:
            missing.append(name)
    if missing:
        sys.exit(f"FAIL  cell model: no Liberty cell for {', '.join(missing)}")

    with open(options.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        out.write("\n\n".join(models) + "\n")
    print(f"cell models: {len(models)} written to {options.out}")


if __name__ == "__main__":
    main()
