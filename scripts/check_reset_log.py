#!/usr/bin/env python3
# ==========================================================================
# check_reset_log.py  Verdict of the four-state reset simulation
# ==========================================================================

import re
import sys

PORT_ROW = re.compile(r"RESET_X port (\w+) kind (control|data|undefined) qualifier (\S+) "
                      r"x_cycles (\d+) x_while_valid (\d+)")
REGISTER_ROW = re.compile(r"RESET_X register (\S+) state X")
SUMMARY_ROW = re.compile(r"RESET_X_SUMMARY ports (\d+) registers (\d+) registers_x (\d+) cycles (\d+)")


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error.strerror}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_reset_log.py OUTPUT_PORTS SIMULATION_LOG")
    ports_path, log_path = sys.argv[1:]
    outputs = [line.strip() for line in read(ports_path) if line.strip()]

    ports = {}
    unknown_registers = []
    summary = None
    for number, line in enumerate(read(log_path), 1):
        if re.search(r"\b(error|fatal)\b", line, re.IGNORECASE):
            sys.exit(f"FAIL  {log_path}:{number}: {line}")
        if not line.startswith("RESET_X"):
            continue
        row = PORT_ROW.fullmatch(line)
        if row:
            ports[row[1]] = (row[2], row[3], int(row[4]), int(row[5]))
            continue
        row = REGISTER_ROW.fullmatch(line)
        if row:
            unknown_registers.append(row[1])
            continue
        row = SUMMARY_ROW.fullmatch(line)
        if row:
            summary = [int(value) for value in row.groups()]
            continue
        sys.exit(f"FAIL  {log_path}:{number}: unparsed line '{line}'")
    if summary is None:
        sys.exit(f"FAIL  {log_path}: the simulation did not finish (no summary)")

    failed = 0
    cycles = summary[3]
    print(f"{'':6}{'port':<22} {'kind':<10} {'X cycles':>8}  note")
    for name in outputs:
        if name not in ports:
            print(f"FAIL  {name:<22} {'-':<10} {'-':>8}  output not classified by the harness")
            failed += 1
            continue
        kind, qualifier, x_cycles, x_while_valid = ports[name]
        if kind == "control":
            verdict = "FAIL" if x_cycles else "PASS"
            note = "unknown after reset" if x_cycles else "known"
        elif kind == "data":
            verdict = "FAIL" if x_while_valid else "PASS"
            if x_while_valid:
                note = f"unknown while {qualifier} is not low"
            elif x_cycles:
                note = f"unknown, allowed while {qualifier} is low"
            else:
                note = "known"
        else:
            verdict, note = "PASS", "undefined in functional mode"
        failed += verdict == "FAIL"
        print(f"{verdict:<6}{name:<22} {kind:<10} {x_cycles:>8}  {note}")
    for name in sorted(set(ports) - set(outputs)):
        print(f"FAIL  {name:<22} {'-':<10} {'-':>8}  no such output port")
        failed += 1

    registers, registers_x = summary[1], summary[2]
    if registers_x != len(unknown_registers):
        sys.exit(f"FAIL  {log_path}: {registers_x} unknown registers counted, {len(unknown_registers)} listed")
    for name in unknown_registers:
        print(f"FAIL  register {name} unknown after reset")
    if registers_x:
        failed += 1
    else:
        print(f"PASS  registers with a reset: {registers}, every one known")

    if failed:
        print(f"RESET X CHECK FAILED ({failed})")
        sys.exit(1)
    print(f"RESET X CHECK PASSED ({len(outputs)} outputs over {cycles} cycles, {registers} registers)")


if __name__ == "__main__":
    main()
