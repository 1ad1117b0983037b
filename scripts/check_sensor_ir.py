#!/usr/bin/env python3
# ==========================================================================
# check_sensor_ir.py  Static drop at the sensor's supply pins
# ==========================================================================
# Usage: check_sensor_ir.py IR_DIR [INSTANCE]
# IR_DIR is the ir/ folder of a sign-off run, with NET.voltage.csv and
# NET.log for VDD and VSS. INSTANCE is u_sensor unless named.
# Exit 0 when the check passes or is pending, 1 when it fails, 2 on an
# input that is missing or cannot be read.

import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import InputError, Verdicts, main_guard, read_text

# The ASAP7 supply at which the drop is analysed, and the specification's
# limit at the sensor.
supply_v = 0.70
drop_limit_pct = 1.0
supplies = {"VDD": "power", "VSS": "ground"}
header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def log_supply(path):
    match = re.search(r"^Supply voltage\s*:\s*([-0-9.eE+]+) V\s*$", read_text(path), re.M)
    if not match:
        raise InputError(f"{path}: no supply voltage line")
    return float(match.group(1))


def pin_voltages(path, instance):
    """[(terminal, layer, x, y, volts)] of the instance's supply pins."""
    found = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != header:
            raise InputError(f"{path}: the header is not {','.join(header)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise InputError(f"{path}:{number}: unparsed line {','.join(row)[:120]}")
            if row[0].replace("\\", "") != instance:
                continue
            try:
                found.append((row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {','.join(row)[:120]}")
    return found


def main(arguments):
    if len(arguments) not in (1, 2):
        raise InputError("usage: check_sensor_ir.py IR_DIR [INSTANCE]")
    ir_dir = arguments[0]
    instance = arguments[1] if len(arguments) == 2 else "u_sensor"
    verdicts = Verdicts("layout_cluster", "SENSOR IR CHECK")

    # The run must have analysed the supply that the limit assumes.
    analysed = log_supply(os.path.join(ir_dir, "VDD.log"))
    if abs(analysed - supply_v) > 1e-3:
        raise InputError(f"{ir_dir}/VDD.log: supply {analysed:g} V, expected {supply_v:g} V")
    if abs(log_supply(os.path.join(ir_dir, "VSS.log"))) > 1e-6:
        raise InputError(f"{ir_dir}/VSS.log: ground is not at 0 V")

    for net, kind in supplies.items():
        pins = pin_voltages(os.path.join(ir_dir, f"{net}.voltage.csv"), instance)
        if not pins:
            verdicts.report(f"sensor_ir_{net}", False, f"no {net} pin of {instance} in {net}.voltage.csv")
            continue
        drops = [((supply_v - volts) if kind == "power" else volts, pin) for pin in pins for volts in [pin[4]]]
        drop, (terminal, layer, x, y, volts) = max(drops, key=lambda item: item[0])
        percent = 100.0 * drop / supply_v
        verdicts.report(f"sensor_ir_{net}", percent <= drop_limit_pct,
                        f"{percent:.3f}% (at most {drop_limit_pct:g}), {1000 * drop:.2f} mV at {instance}/{terminal} "
                        f"on {layer} ({x:.3f}, {y:.3f}), worst of {len(pins)} {'pin' if len(pins) == 1 else 'pins'}")
    return verdicts.finish()


if __name__ == "__main__":
    main_guard(main)
