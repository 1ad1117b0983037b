#!/usr/bin/env python3
# ==========================================================================
# reset_x.py  Harness parts of the four-state reset check
# ==========================================================================

import argparse
import re
import sys

import netlist
import rtl_resets

PORT = re.compile(r"\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?")
SKIP = re.compile(r"\s*(//.*)?|\s*module\s+\w+\s*(#\s*)?\(\s*|\s*parameter\s+.*|\s*\)\s*\(\s*")
FLOP = re.compile(r"(.*)\$_(S?)DFF\w*_")
RTL_NAME = re.compile(r"[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*")

# Driven by the harness itself
HARNESS_INPUTS = {"core_clk", "axi_clk", "sns_ref_clk", "core_rst_n", "axi_rst_n", "sns_rst_n", "rst_n"}


def read_ports(path, top):
    """Ports of an ANSI module header, in order."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error.strerror}")
    start = next((number for number, line in enumerate(lines) if re.match(rf"\s*module\s+{top}\b", line)), None)
    if start is None:
        sys.exit(f"FAIL  {path}: no module {top}")
    ports = []
    for number in range(start, len(lines)):
        line = lines[number]
        if re.fullmatch(r"\s*\);\s*", line):
            return ports
        port = PORT.fullmatch(line)
        if port:
            direction, msb, lsb, name = port.group(1, 2, 3, 4)
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports.append((direction, width, name))
        elif not SKIP.fullmatch(line):
            sys.exit(f"FAIL  {path}:{number + 1}: unparsed line '{line.strip()}'")
    sys.exit(f"FAIL  {path}: the port list of {top} does not end")


def main():
    parser = argparse.ArgumentParser(description="Write the DUT and register checks of the reset harness.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--header", required=True, help="RTL file whose module header gives the ports")
    parser.add_argument("--mode", choices=("rtl", "netlist"), required=True)
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files, whose reset branches name the registers")
    parser.add_argument("--registers", action="append", default=[], metavar="PREFIX=NETLIST",
                        help="netlist whose flops with a reset are checked, under an instance prefix")
    parser.add_argument("--dut", required=True, help="DUT declarations and instance")
    parser.add_argument("--checks", required=True, help="register checks")
    parser.add_argument("--ports", required=True, help="output ports, one a line")
    parser.add_argument("--cells", help="library cells of the netlists")
    options = parser.parse_args()

    ports = read_ports(options.header, options.top)
    with open(options.dut, "w") as dut:
        for direction, width, name in ports:
            vector = f"[{width - 1}:0] " if width > 1 else ""
            if direction == "output":
                dut.write(f"wire  {vector}{name};\n")
            elif name not in HARNESS_INPUTS:
                dut.write(f"logic {vector}{name} = '0;\n")
        dut.write(f"\n{options.top} dut (.*);\n")
    with open(options.ports, "w") as handle:
        handle.write("".join(f"{name}\n" for direction, _, name in ports if direction == "output"))

    # A register counts as reset where synthesis gave its flop a reset and
    # the RTL assigns it under a reset signal. Either alone takes in too
    # much: synthesis turns a default of zero into a reset, and the RTL may
    # reset only part of an array.
    try:
        resets, instances = rtl_resets.read(options.rtl)
    except rtl_resets.RtlError as error:
        sys.exit(f"FAIL  RTL: {error}")
    checks = []
    cells = set()
    for entry in options.registers:
        prefix, _, path = entry.rpartition("=")
        try:
            modules = netlist.read([path])
        except netlist.NetlistError as error:
            sys.exit(f"FAIL  netlist: {error}")
        cells.update(netlist.library_cells(modules))
        names = []
        flops = 0
        for module in modules.values():
            for instance in module.instances:
                flop = FLOP.fullmatch(instance.name)
                if not flop or "QN" not in instance.pins:
                    continue
                flops += 1
                if not flop.group(2):
                    continue
                try:
                    if rtl_resets.has_reset(resets, instances, module.name, flop.group(1)):
                        names.append((flop.group(1), instance.name))
                except rtl_resets.RtlError as error:
                    sys.exit(f"FAIL  {path}: {error}")
        if not names:
            sys.exit(f"FAIL  {path}: no flop with a reset among {flops}")
        print(f"{path}: {len(names)} of {flops} flops have a reset in the RTL")
        for source, instance in sorted(names):
            if not RTL_NAME.fullmatch(source):
                sys.exit(f"FAIL  {path}: register {source} has no RTL path")
            scope = f"{prefix}." if prefix else ""
            # The last index of a name counts bits across all packed
            # dimensions, so the whole packed value is passed with it.
            if options.mode == "rtl":
                signal, bit = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", source).groups()
                reference = f"dut.{scope}{signal}, {bit or 0}"
            else:
                reference = f"dut.{scope}\\{instance} .QN, 0"
            checks.append(f'register("{scope}{source}", {reference});')
    if options.cells:
        with open(options.cells, "w") as handle:
            handle.write("".join(f"{cell}\n" for cell in sorted(cells)))
    with open(options.checks, "w") as handle:
        handle.write("\n".join(checks) + "\n")
    print(f"reset harness: {len(ports)} ports, {len(checks)} registers with a reset")


if __name__ == "__main__":
    main()
