#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py  Scan chains traced through a netlist
# ==========================================================================

import argparse
import re
import sys

import netlist

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MAX_STEPS = 1_000_000


class Trace:
    def __init__(self):
        self.flops = []
        self.inversions = 0
        self.lockups = 0
        self.start = None
        self.fault = None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for bit in module.port_bits("input"):
            drivers[bit] = ("port", bit)
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if child is not None:
                    if child.directions.get(pin) != "output":
                        continue
                    child_bits = child.bits(pin)
                    if len(child_bits) != len(bits):
                        raise netlist.NetlistError(
                            f"{instance.name}.{pin} has {len(bits)} bits for {len(child_bits)}")
                    for child_bit, bit in zip(child_bits, bits):
                        drivers.setdefault(bit, []).append(("block", instance, child_bit))
                elif pin in OUTPUT_PINS:
                    for bit in bits:
                        drivers.setdefault(bit, []).append(("cell", instance, pin))
        for target, source in module.assigns:
            drivers.setdefault(target, []).append(("assign", source))
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, bit, trace, prefix=""):
        """Follow a bit back to an input port, filling in the trace."""
        drivers = self.driver_map(module)
        for _ in range(MAX_STEPS):
            found = drivers.get(bit)
            if found is None:
                trace.fault = f"{prefix}{bit} has no driver"
                return
            if isinstance(found, tuple):
                trace.start = found[1]
                return
            if len(found) > 1:
                trace.fault = f"{prefix}{bit} has {len(found)} drivers"
                return
            kind, *rest = found[0]
            if kind == "assign":
                bit = rest[0]
                continue
            instance = rest[0]
            if kind == "block":
                child = self.modules[instance.cell]
                inner = Trace()
                self.trace(child, rest[1], inner, f"{prefix}{instance.name}.")
                trace.flops.extend(inner.flops)
                trace.inversions += inner.inversions
                trace.lockups += inner.lockups
                if inner.fault:
                    trace.fault = inner.fault
                    return
                port = re.sub(r"\[\d+\]$", "", inner.start)
                position = child.bits(port).index(inner.start)
                bit = instance.pins[port][position] if port in instance.pins else None
                if bit is None:
                    trace.fault = f"{prefix}{instance.name}.{inner.start} is not connected"
                    return
                continue
            cell = instance.cell
            name = f"{prefix}{instance.name}"
            if cell.startswith("SDFH") and rest[1] == "QN":
                trace.flops.append(name)
                trace.inversions += 1
                pin = "SI"
            elif cell.startswith("DLL") and rest[1] == "Q":
                trace.lockups += 1
                pin = "D"
            elif cell.startswith(("BUF", "HB")):
                pin = "A"
            elif cell.startswith(("INV", "CKINV")):
                trace.inversions += 1
                pin = "A"
            else:
                trace.fault = f"{name} ({cell}) drives the chain from its pin {rest[1]}"
                return
            bits = instance.pins.get(pin, [])
            if len(bits) != 1:
                trace.fault = f"{name} ({cell}) has no net on its pin {pin}"
                return
            bit = bits[0]
        trace.fault = f"{prefix}{bit}: the chain loops"

    def scan_flops(self, module, prefix=""):
        flops = []
        for instance in module.instances:
            if instance.cell in self.modules:
                flops.extend(self.scan_flops(self.modules[instance.cell], f"{prefix}{instance.name}."))
            elif instance.cell.startswith("SDF"):
                flops.append(f"{prefix}{instance.name}")
        return flops


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="chain table, one line a chain")
    parser.add_argument("--header", required=True, help="SystemVerilog parameters of the chains")
    parser.add_argument("--cells", required=True, help="library cells that the netlist uses")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        modules = netlist.read(options.netlists)
    except netlist.NetlistError as error:
        sys.exit(f"FAIL  netlist: {error}")
    if options.top not in modules:
        sys.exit(f"FAIL  netlist: no module {options.top}")
    top = modules[options.top]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in top.directions:
            sys.exit(f"FAIL  netlist: {options.top} has no port {port}")

    tracer = Tracer(modules)
    outputs = top.bits("scan_out")
    chains = len(outputs)
    traces = []
    for chain in range(chains):
        trace = Trace()
        try:
            tracer.trace(top, f"scan_out[{chain}]", trace)
        except netlist.NetlistError as error:
            trace.fault = str(error)
        if not trace.fault and trace.start != f"scan_in[{chain}]":
            trace.fault = f"the chain starts at {trace.start}"
        if not trace.fault and not trace.flops:
            trace.fault = "the chain holds no scan flop"
        traces.append(trace)

    # Every scan flop on exactly one chain
    all_flops = tracer.scan_flops(top)
    seen = {}
    for chain, trace in enumerate(traces):
        for flop in trace.flops:
            seen.setdefault(flop, []).append(chain)
    twice = sorted(flop for flop, where in seen.items() if len(where) > 1)
    missing = sorted(set(all_flops) - set(seen))

    with open(options.report, "w") as report:
        report.write(f"{'chain':<6} {'status':<7} {'length':>7} {'invert':>7} {'lockups':>8}  detail\n")
        for chain, trace in enumerate(traces):
            status = "broken" if trace.fault else "traced"
            length = len(trace.flops) if not trace.fault else 0
            invert = trace.inversions % 2 if not trace.fault else 0
            detail = trace.fault or f"{trace.flops[-1]} to {trace.flops[0]}"
            report.write(f"{chain:<6} {status:<7} {length:>7} {invert:>7} {trace.lockups:>8}  {detail}\n")
        report.write(f"flops {len(all_flops)} on_chains {len(seen)} twice {len(twice)} missing {len(missing)}\n")
        for flop in twice[:20]:
            report.write(f"twice {flop}\n")
        for flop in missing[:20]:
            report.write(f"missing {flop}\n")

    with open(options.header, "w") as header:
        header.write(f"localparam int CHAINS = {chains};\n")
        lengths = ", ".join(str(len(t.flops) if not t.fault else 0) for t in traces)
        inverts = ", ".join(str(t.inversions % 2 if not t.fault else 0) for t in traces)
        header.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")

    with open(options.cells, "w") as cells:
        cells.write("\n".join(netlist.library_cells(modules)) + "\n")

    with open(options.report) as report:
        sys.stdout.write(report.read())


if __name__ == "__main__":
    main()
