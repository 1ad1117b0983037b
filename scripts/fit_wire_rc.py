#!/usr/bin/env python3
# ==========================================================================
# fit_wire_rc.py  Wire resistance and capacitance fitted to extraction
# ==========================================================================
"""Fits resistance and capacitance per um of each routing layer to the
extracted parasitics of a routed layout, for clock and signal nets apart.

Usage: fit_wire_rc.py LAYOUT.def EXTRACTED.spef SETRC.tcl [--tcl OUT.tcl]

Each net's total wire capacitance and total resistance in the SPEF is
taken as the sum over layers of its routed length on the layer times the
layer's value, plus its vias' resistance at the rates of SETRC.tcl. The
values come from a least-squares fit over the nets, weighted by length.
The table compares them with SETRC.tcl's and gives the residual. With
--tcl, set_layer_rc lines of the clock nets' fit are written.
Exit 0 on a fit, 2 on an input that cannot be read or fitted.
"""

import argparse
import gzip
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
MIN_NETS = 20


def stop(text):
    print(f"ERROR: {text}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# --------------------------------------------------------------------------
# Routed lengths
# --------------------------------------------------------------------------
def def_lengths(path):
    """Routed length in um by layer and via count by cut layer, per net,
    and the nets whose USE is CLOCK."""
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        stop(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = float(units.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        stop(f"{path}: no NETS section")
    lengths, vias, clocks = {}, {}, set()
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        if re.search(r"\+\s*USE\s+CLOCK", statement):
            clocks.add(name)
        per_layer = dict.fromkeys(LAYERS, 0.0)
        cuts = {}
        for route in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", statement)[1:]:
            tokens = route.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens or tokens[0] not in LAYERS:
                continue
            layer = tokens[0]
            points, index, last = [], 1, None
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    last = (x, y)
                    points.append(last)
                    index += 3
                    while index < len(tokens) and tokens[index] != ")":
                        index += 1
                    index += 1
                elif token == "RECT" or token == "VIRTUAL" or token == "MASK":
                    break
                elif token.startswith("+"):
                    break
                elif re.match(r"^[A-Za-z]", token) and points:
                    cut = via_cut_layer(token)
                    if cut:
                        cuts[cut] = cuts.get(cut, 0) + 1
                    index += 1
                else:
                    index += 1
            for first, second in zip(points, points[1:]):
                per_layer[layer] += (abs(second[0] - first[0]) + abs(second[1] - first[1])) / dbu
        if any(per_layer.values()):
            lengths[name] = per_layer
            vias[name] = cuts
    return lengths, vias, clocks


def via_cut_layer(name):
    """The cut layer of a via by its name (M2_M1 style, VIA12 style or
    the grid's viaN_M+1 style)."""
    match = re.match(r"^M(\d)_M(\d)", name)
    if match:
        return f"V{min(int(match.group(1)), int(match.group(2)))}"
    match = re.match(r"^VIA(\d)(\d)", name, re.IGNORECASE)
    if match:
        return f"V{min(int(match.group(1)), int(match.group(2)))}"
    match = re.match(r"^via(\d)_", name)
    if match:
        return f"V{match.group(1)}"
    return None


# --------------------------------------------------------------------------
# Extracted parasitics
# --------------------------------------------------------------------------
def spef_totals(path):
    """Total capacitance in fF and total resistance in ohm, per net."""
    text = read_text(path)
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)\s*$", text[:text.find("*D_NET")], re.M))
    cap_unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(\w+)", text, re.M)
    res_unit = re.search(r"^\*R_UNIT\s+([\d.]+)\s+(\w+)", text, re.M)
    if not cap_unit or not res_unit:
        stop(f"{path}: no *C_UNIT or *R_UNIT")
    cap_scale = float(cap_unit.group(1)) * {"FF": 1.0, "PF": 1e3}[cap_unit.group(2).upper()]
    res_scale = float(res_unit.group(1)) * {"OHM": 1.0, "KOHM": 1e3}[res_unit.group(2).upper()]
    totals = {}
    for block in text.split("*D_NET")[1:]:
        header = block.split(None, 2)
        if len(header) < 2:
            stop(f"{path}: a *D_NET without its total")
        name = header[0]
        if name.startswith("*"):
            name = names.get(name[1:], name)
        name = name.replace("\\", "")
        resistance = 0.0
        section = block.find("*RES")
        if section >= 0:
            finish = block.find("*END", section)
            for line in block[section + 4:finish].splitlines():
                fields = line.split()
                if len(fields) >= 4:
                    resistance += float(fields[3])
        totals[name] = (float(header[1]) * cap_scale, resistance * res_scale)
    if not totals:
        stop(f"{path}: no *D_NET")
    return totals


# --------------------------------------------------------------------------
# Values of the estimate
# --------------------------------------------------------------------------
def setrc_values(path):
    """Resistance (ohm/um) and capacitance (fF/um) by layer, and via
    resistance (ohm) by cut layer, from set_layer_rc lines in kohm and fF."""
    layers, vias = {}, {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
        match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            vias[match.group(1)] = float(match.group(2)) * 1e3
    if not layers:
        stop(f"{path}: no set_layer_rc -layer line")
    return layers, vias


# --------------------------------------------------------------------------
# Fit
# --------------------------------------------------------------------------
def fit(nets, lengths, vias, totals, via_res, index):
    """Least-squares values by layer for the given nets, weighted by
    1/length so that each net counts by its relative error."""
    used = [layer for layer in LAYERS if sum(lengths[net][layer] for net in nets) > 0]
    rows, targets, weights = [], [], []
    for net in nets:
        length = sum(lengths[net].values())
        if length <= 0:
            continue
        value = totals[net][index]
        if index == 1:
            value -= sum(count * via_res.get(cut, 0.0) for cut, count in vias[net].items())
        rows.append([lengths[net][layer] for layer in used])
        targets.append(value)
        weights.append(1.0 / length)
    matrix = numpy.array(rows) * numpy.array(weights)[:, None]
    vector = numpy.array(targets) * numpy.array(weights)
    values, *_ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    predicted = numpy.array(rows) @ values
    relative = (predicted - numpy.array(targets)) / numpy.maximum(numpy.abs(numpy.array(targets)), 1e-9)
    return dict(zip(used, values)), relative, numpy.array(rows), numpy.array(targets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("spef")
    parser.add_argument("setrc")
    parser.add_argument("--tcl")
    args = parser.parse_args()

    lengths, vias, clocks = def_lengths(args.layout)
    totals = spef_totals(args.spef)
    layer_values, via_res = setrc_values(args.setrc)
    common = sorted(set(lengths) & set(totals))
    if len(common) < MIN_NETS:
        stop(f"only {len(common)} routed nets are in both files")

    results = {}
    for kind, nets in (("clock", [n for n in common if n in clocks]),
                       ("signal", [n for n in common if n not in clocks])):
        if len(nets) < MIN_NETS:
            stop(f"only {len(nets)} {kind} nets to fit")
        capacitance, cap_error, rows, cap_targets = fit(nets, lengths, vias, totals, via_res, 0)
        resistance, res_error, _, res_targets = fit(nets, lengths, vias, totals, via_res, 1)
        # The platform's values on the same lengths, for comparison.
        used = list(capacitance)
        platform_cap = rows @ numpy.array([layer_values[layer][1] for layer in used])
        platform_res = rows @ numpy.array([layer_values[layer][0] for layer in used])
        results[kind] = (capacitance, resistance)
        total_length = rows.sum(axis=0)
        print(f"{kind} nets: {len(nets)}, routed {rows.sum():.0f} um")
        print(f"  {'layer':6s} {'length_um':>10s} {'R_fit':>8s} {'R_est':>8s} {'C_fit':>8s} {'C_est':>8s}")
        for position, layer in enumerate(used):
            print(f"  {layer:6s} {total_length[position]:10.0f} {resistance[layer]:8.2f} "
                  f"{layer_values[layer][0]:8.2f} {capacitance[layer]:8.4f} {layer_values[layer][1]:8.4f}")
        print(f"  total C: extracted {cap_targets.sum():.0f} fF, fit {(rows @ numpy.array(list(capacitance.values()))).sum():.0f}, "
              f"estimate's values {platform_cap.sum():.0f}")
        print(f"  total R (less vias): extracted {res_targets.sum():.0f} ohm, "
              f"fit {(rows @ numpy.array(list(resistance.values()))).sum():.0f}, estimate's values {platform_res.sum():.0f}")
        print(f"  residual per net, rms: C {100 * numpy.sqrt(numpy.mean(cap_error ** 2)):.1f}%, "
              f"R {100 * numpy.sqrt(numpy.mean(res_error ** 2)):.1f}%")
        print("  (R_est, C_est: the estimate's values; ohm/um and fF/um)")

    if args.tcl:
        capacitance, resistance = results["clock"]
        with open(args.tcl, "w") as handle:
            handle.write("# " + "=" * 74 + "\n")
            handle.write("# clock_wire_rc.tcl  Clock wire values fitted to extraction\n")
            handle.write("# " + "=" * 74 + "\n")
            handle.write("# Generated by scripts/fit_wire_rc.py from the routed top's layout and\n")
            handle.write("# extracted parasitics; do not edit. Values in kohm/um and fF/um.\n")
            for layer in capacitance:
                if capacitance[layer] <= 0 or resistance[layer] <= 0:
                    stop(f"the fit gives {layer} a value of 0 or less")
                handle.write(f"set_layer_rc -layer {layer} -resistance {resistance[layer] / 1e3:.4e} "
                             f"-capacitance {capacitance[layer]:.4e}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
