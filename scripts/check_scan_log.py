#!/usr/bin/env python3
# ==========================================================================
# check_scan_log.py  Verdict of the scan shift simulation
# ==========================================================================

import re
import sys

CHAIN_ROW = re.compile(r"(\d+)\s+(traced|broken)\s+(\d+)\s+([01])\s+(\d+)\s+(.*)")
COVERAGE_ROW = re.compile(r"flops (\d+) on_chains (\d+) twice (\d+) missing (\d+)")
FLOP_ROW = re.compile(r"(twice|missing) (\S+)")
SIM_ROW = re.compile(r"SCAN chain (\d+) length (\d+) invert ([01]) result (PASS|FAIL|UNTRACED) "
                     r"mismatches (\d+) first (-?\d+)")
SUMMARY_ROW = re.compile(r"SCAN_SUMMARY chains (\d+) failed (\d+) cycles (\d+)")


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error.strerror}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_scan_log.py CHAIN_REPORT SIMULATION_LOG")
    report_path, log_path = sys.argv[1:]

    # Chain table of the netlist trace
    chains = {}
    coverage = None
    for number, line in enumerate(read(report_path)[1:], 2):
        row = CHAIN_ROW.fullmatch(line)
        if row:
            chains[int(row[1])] = {"status": row[2], "length": int(row[3]), "invert": int(row[4]),
                                   "lockups": int(row[5]), "detail": row[6]}
            continue
        row = COVERAGE_ROW.fullmatch(line)
        if row:
            coverage = [int(value) for value in row.groups()]
            continue
        if not FLOP_ROW.fullmatch(line):
            sys.exit(f"FAIL  {report_path}:{number}: unparsed line '{line}'")
    if not chains or coverage is None:
        sys.exit(f"FAIL  {report_path}: no chain table")

    # Simulation results
    results = {}
    summary = None
    for number, line in enumerate(read(log_path), 1):
        if re.search(r"\b(error|fatal)\b", line, re.IGNORECASE):
            sys.exit(f"FAIL  {log_path}:{number}: {line}")
        if not line.startswith("SCAN"):
            continue
        row = SIM_ROW.fullmatch(line)
        if row:
            chain = int(row[1])
            if chain in results:
                sys.exit(f"FAIL  {log_path}:{number}: chain {chain} reported twice")
            results[chain] = {"length": int(row[2]), "invert": int(row[3]), "result": row[4],
                              "mismatches": int(row[5]), "first": int(row[6])}
            continue
        row = SUMMARY_ROW.fullmatch(line)
        if row:
            summary = [int(value) for value in row.groups()]
            continue
        sys.exit(f"FAIL  {log_path}:{number}: unparsed line '{line}'")
    if summary is None:
        sys.exit(f"FAIL  {log_path}: the simulation did not finish (no summary)")
    if summary[0] != len(chains):
        sys.exit(f"FAIL  {log_path}: {summary[0]} chains simulated, {len(chains)} traced")

    failed = 0
    print(f"{'':6}{'chain':<6} {'length':>7} {'invert':>7} {'lockups':>8}  detail")
    for chain in sorted(chains):
        traced = chains[chain]
        result = results.get(chain)
        if traced["status"] == "broken":
            verdict, detail = "FAIL", f"not traced: {traced['detail']}"
        elif result is None:
            verdict, detail = "FAIL", "no simulation result"
        elif (result["length"], result["invert"]) != (traced["length"], traced["invert"]):
            verdict, detail = "FAIL", "simulated with another length or inversion than traced"
        elif result["result"] != "PASS":
            verdict = "FAIL"
            detail = f"{result['mismatches']} bits wrong at scan_out, first at pattern bit {result['first']}"
        else:
            verdict, detail = "PASS", "pattern out after exactly the chain's length"
        failed += verdict == "FAIL"
        print(f"{verdict:<6}{chain:<6} {traced['length']:>7} {traced['invert']:>7} {traced['lockups']:>8}  {detail}")

    flops, on_chains, twice, missing = coverage
    if twice or missing:
        print(f"FAIL  flops {flops}, on chains {on_chains}, on two chains {twice}, on none {missing}")
        failed += 1
    else:
        print(f"PASS  flops {flops}, every one on exactly one chain")

    if failed:
        print(f"SCAN CHECK FAILED ({failed})")
        sys.exit(1)
    print(f"SCAN CHECK PASSED ({len(chains)} chains, {summary[2]} shift cycles)")


if __name__ == "__main__":
    main()
