#!/usr/bin/env python3
# ==========================================================================
# check_port_buffers.py  The smN_ ports meet their partition pins
# ==========================================================================
# Usage: check_port_buffers.py TOP.def PARTITION.lef PARTITION_REPORT.json PARTITION.def
# PARTITION_REPORT.json is the report of the partition's whole sign-off run.
# Exit 0 when every check passes or is pending, 1 when one fails, 2 on an
# input that is missing or cannot be read.

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import (PLATFORM_DIR, PROJECT_DIR, Def, InputError, Verdicts, abstract_matches, main_guard,
                          place_box, read_lef, read_text, sha256_of, standard_lefs, wire_length)

partition_master = "hwd_regfile"
outer_pin = re.compile(r"^(seq|ex|wb)_")

# A port that lies on its partition pin needs no wire. The router may still
# add a via or a short patch at the pin, which this allows.
short_wire_um = 1.0
touch_slack_um = 0.001


def touches(a, b):
    return (a[0] <= b[2] + touch_slack_um and a[2] >= b[0] - touch_slack_um and
            a[1] <= b[3] + touch_slack_um and a[3] >= b[1] - touch_slack_um)


def first(faults, count=3):
    return "; ".join(faults[:count])


def main(arguments):
    if len(arguments) != 4:
        raise InputError("usage: check_port_buffers.py TOP.def PARTITION.lef PARTITION_REPORT.json PARTITION.def")
    top_path, partition_lef, report_path, partition_def = arguments
    verdicts = Verdicts("layout_cluster", "PORT BUFFER CHECK")

    # Partition abstract with the shapes of its outer-edge pins
    lefs = standard_lefs() + [os.path.join(PLATFORM_DIR, "lef", "fakeregfile_128x64.lef"),
                              os.path.join(PROJECT_DIR, "views", "droop_thermal_sensor.lef"), partition_lef]
    sizes, pin_shapes = read_lef(lefs, pin_masters=(partition_master,))
    if partition_master not in pin_shapes:
        raise InputError(f"{partition_lef}: no {partition_master}")
    outer_pins = sorted(pin for pin in pin_shapes[partition_master] if outer_pin.match(pin))
    if not outer_pins:
        raise InputError(f"{partition_lef}: no outer-edge pins")
    width, height, _ = sizes[partition_master]

    # Layout of the top
    layout = Def(top_path)
    partitions = {name: (orient, box) for name, master, orient, box in layout.components(sizes) if master == partition_master}
    ports = {name: value for name, value in layout.pins().items() if re.match(r"^sm\d+_", name)}
    nets = layout.nets()

    # Every outer-edge pin of every partition has its port
    missing = [f"sm{name[len('u_regfile'):]}_{pin}" for name in sorted(partitions) for pin in outer_pins
               if f"sm{name[len('u_regfile'):]}_{pin}" not in ports]
    verdicts.report("port_count", bool(partitions) and not missing,
                    f"{len(ports)} smN_ ports for {len(partitions)} partitions of {len(outer_pins)} outer-edge pins"
                    + (f", missing {len(missing)}, first {first(missing)}" if missing else ""))

    # Each port's net joins the port and its partition pin alone, on a pin
    # shape that touches the partition pin, with no more than a short wire.
    net_faults = []
    contact_faults = []
    longest = 0.0
    for port, (net, use, shapes) in sorted(ports.items()):
        match = re.match(r"^sm(\d+)_(.+)$", port)
        instance, pin = f"u_regfile{match.group(1)}", match.group(2)
        if instance not in partitions or pin not in pin_shapes[partition_master]:
            net_faults.append(f"{port} names no partition pin")
            continue
        if net not in nets:
            net_faults.append(f"{port}: no net {net}")
            continue
        connections, routing = nets[net]
        expected = sorted([("PIN", port), (instance, pin)])
        if sorted(connections) != expected:
            others = [f"{inst}/{name}" for inst, name in connections if (inst, name) not in expected]
            net_faults.append(f"{port} net {net} joins {' '.join(others) or 'too few pins'}")
            continue
        orient, box = partitions[instance]
        placed = [(layer, place_box(rect, width, height, box[0], box[1], orient))
                  for layer, rect in pin_shapes[partition_master][pin]]
        if not any(layer == pin_layer and touches(shape, pin_shape)
                   for layer, shape in shapes for pin_layer, pin_shape in placed):
            contact_faults.append(f"{port} does not touch {instance}/{pin}")
        length = wire_length(routing, layout.dbu, top_path)
        longest = max(longest, length)
        if length > short_wire_um:
            contact_faults.append(f"{port} has {length:.2f} um of wire")
    verdicts.report("port_nets", not net_faults,
                    f"{len(net_faults)} of {len(ports)} port nets reach more than their partition pin"
                    + (f", first {first(net_faults)}" if net_faults else ", each joins its partition pin alone"))
    verdicts.report("port_contact", not contact_faults,
                    f"{len(contact_faults)} faults" + (f", first {first(contact_faults)}" if contact_faults else
                                                        f", each port lies on its pin, longest wire {longest:.3f} um "
                                                        f"(at most {short_wire_um:g})"))

    # The partition's own buffers, judged by its own run on the layout whose
    # abstract the top was built with
    same_outline, detail = abstract_matches(sizes, partition_master, Def(partition_def))
    verdicts.report("partition_abstract", same_outline, detail)
    report = json.loads(read_text(report_path))
    try:
        items = report["checks"]["electrical"]["items"]
        inputs = report["inputs"]
    except (KeyError, TypeError):
        raise InputError(f"{report_path}: no electrical check or inputs")
    item = [entry for entry in items if entry.get("name") == "port_buffers"]
    if len(item) != 1:
        raise InputError(f"{report_path}: no port_buffers item under electrical")
    layouts = [path for path in inputs if path.endswith(".def")]
    if len(layouts) != 1:
        raise InputError(f"{report_path}: {len(layouts)} DEF inputs, expected one")
    same_layout = inputs[layouts[0]] == sha256_of(partition_def)
    verdicts.report("partition_buffers", item[0].get("status") == "pass" and same_layout,
                    f"partition run {item[0].get('status')}: {item[0].get('text', '')}; "
                    + ("on this partition layout" if same_layout else f"its {layouts[0]} is not {partition_def}"))
    return verdicts.finish()


if __name__ == "__main__":
    main_guard(main)
