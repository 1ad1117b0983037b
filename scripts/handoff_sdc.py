#!/usr/bin/env python3
# ==========================================================================
# handoff_sdc.py  Stand-alone hand-off SDC and its slack check
# ==========================================================================
# Usage: handoff_sdc.py clean WRITTEN.sdc OUT.sdc
#        handoff_sdc.py compare LABEL FLOW.rpt HANDOFF.rpt HANDOFF.sdc
# Exit 0 when the SDC is plain (clean) or gives the flow's slack (compare),
# 1 when it does not, 2 on an input that is missing or cannot be read.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import InputError, Verdicts, main_guard, read_text

tolerance_ps = 1.0

SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "group_path", "set_case_analysis", "set_disable_timing",
    "set_timing_derate", "set_driving_cell", "set_drive", "set_input_transition", "set_load",
    "set_fanout_load", "set_port_fanout_number", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_min_capacitance", "set_ideal_network", "set_ideal_latency",
    "set_ideal_transition", "set_data_check", "set_max_area", "set_operating_conditions",
    "set_wire_load_model", "set_wire_load_mode", "set_logic_zero", "set_logic_one", "set_logic_dc",
    "set_max_time_borrow",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}


def statements(text):
    """Logical lines without comments, continuations joined."""
    joined = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


def plain_faults(text):
    """Every statement that is not plain SDC: other commands, queries,
    variables, environment or helper references."""
    faults = []
    for line in statements(text):
        words = line.split()
        if words[0] not in SDC_COMMANDS:
            faults.append(f"command {words[0]}")
        # Names are braced, so a $ or a bracket outside braces is Tcl.
        unbraced = re.sub(r"\{[^{}]*\}", "{}", line)
        for query in re.findall(r"\[\s*([\w:]+)", unbraced):
            if query not in SDC_QUERIES:
                faults.append(f"call {query}")
        if "$" in unbraced:
            faults.append("variable " + re.search(r"\$\S*", unbraced).group(0))
    for word in ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "/opt/signoff", "env("):
        if word in text:
            faults.append(f"reference to {word}")
    return sorted(set(faults))


def write_changed(path, text):
    """Writes the file only when its content changes, so that the checks
    behind it do not rerun."""
    if os.path.isfile(path) and read_text(path) == text:
        return
    with open(path + ".new", "w", encoding="ascii") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


def clean(arguments):
    if len(arguments) != 2:
        raise InputError("usage: handoff_sdc.py clean WRITTEN.sdc OUT.sdc")
    written, output = arguments
    text = read_text(written)
    if "create_clock" not in text:
        raise InputError(f"{written} creates no clock")

    # The driving cell names the library of the corner that wrote the file,
    # which a session of another corner does not hold. Without it, the cell
    # is found by name in every corner.
    text = re.sub(r"^(set_driving_cell\b.*?) -library \S+", r"\1", text, flags=re.M)

    # The values are in the kit's Liberty units, which the file states, so
    # that a timer with other default units reads them right.
    if not re.search(r"^set_units\b", text, re.M):
        if not re.search(r"^current_design .*$", text, re.M):
            raise InputError(f"{written} names no current design")
        text = re.sub(r"^(current_design .*)$", r"\1\nset_units -time ps -capacitance fF", text, count=1, flags=re.M)

    faults = plain_faults(text)
    if faults:
        for fault in faults:
            print(f"FAIL  standalone               {fault}")
        print("HANDOFF SDC FAILED")
        if os.path.exists(output):
            os.remove(output)
        return 1
    write_changed(output, text)
    print(f"{output}: {len(statements(text))} plain SDC statements")
    return 0


def figures(path):
    """{(check, group): (corner, slack or None, path)} of a timing report."""
    text = read_text(path)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[-1].strip() != "TIMING FIGURES DONE":
        raise InputError(f"{path}: the timing session left no closing line")
    found = {}
    for line in lines[:-1]:
        match = re.match(r"^(setup|hold)\s+(all|inputs|outputs)\s+(\w+)\s+(none|-?[0-9.]+)(?:\s+(.*))?$", line)
        if not match:
            raise InputError(f"{path}: unparsed line: {line}")
        check, group, corner, slack, ends = match.groups()
        found[(check, group)] = (corner, None if slack == "none" else float(slack), ends or "")
    expected = {(check, group) for check in ("setup", "hold") for group in ("all", "inputs", "outputs")}
    if set(found) != expected:
        raise InputError(f"{path}: figures missing: {sorted(expected - set(found))}")
    return found


def show(slack):
    return "none" if slack is None else f"{slack:.3f} ps"


def compare(arguments):
    if len(arguments) != 4:
        raise InputError("usage: handoff_sdc.py compare LABEL FLOW.rpt HANDOFF.rpt HANDOFF.sdc")
    label, flow_report, handoff_report, handoff_sdc = arguments
    flow = figures(flow_report)
    handoff = figures(handoff_report)
    faults = plain_faults(read_text(handoff_sdc))

    verdicts = Verdicts(f"handoff_sdc_{label}", f"HANDOFF SDC CHECK {label}")
    verdicts.report("standalone", not faults, "plain SDC" if not faults else "; ".join(faults[:5]))
    for key in sorted(flow, key=lambda item: (item[0] != "setup", item[1])):
        corner, flow_slack, flow_ends = flow[key]
        handoff_corner, handoff_slack, _ = handoff[key]
        if corner != handoff_corner:
            raise InputError(f"{handoff_report}: {key[0]} {key[1]} at {handoff_corner}, the flow's at {corner}")
        if flow_slack is None or handoff_slack is None:
            same = flow_slack is None and handoff_slack is None
            difference = ""
        else:
            same = abs(handoff_slack - flow_slack) <= tolerance_ps
            difference = f", difference {handoff_slack - flow_slack:+.3f} ps"
        verdicts.report(f"{key[0]}_{key[1]}", same,
                        f"{corner:<5} flow {show(flow_slack):>12}, hand-off {show(handoff_slack):>12}{difference}")
        if flow_ends:
            verdicts.info(f"{key[0]}_{key[1]}_path", flow_ends)
    return verdicts.finish()


def main(arguments):
    if not arguments or arguments[0] not in ("clean", "compare"):
        raise InputError("usage: handoff_sdc.py clean|compare ...")
    return clean(arguments[1:]) if arguments[0] == "clean" else compare(arguments[1:])


if __name__ == "__main__":
    main_guard(main)
