#!/usr/bin/env python3
# ==========================================================================
# cell_table.py  Table of standard cells by origin and stage
# ==========================================================================
"""Usage: cell_table.py LEVEL OUT.rst STAGE=TABLE.tsv ...

Each TSV holds class, count and area (um2) of one layout stage, as
cell_breakdown.tcl writes them. Exit 1 on a missing or malformed table."""

import sys

CLASSES = [
    ("logic", "Logic from synthesis"),
    ("sequential", "Registers and clock gates"),
    ("scan", "Scan (flop growth, chain buffers)"),
    ("clock", "Clock tree"),
    ("port", "Port buffers"),
    ("hold", "Hold repair"),
    ("repair", "Setup and design repair"),
    ("tap", "Taps"),
]


def read_table(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}: unparsed line {line!r}")
            rows[fields[0]] = (int(fields[1]), float(fields[2]))
    missing = [name for name, _ in CLASSES if name not in rows]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")
    return rows


def main(arguments):
    if len(arguments) < 3:
        print(__doc__)
        return 1
    level, out_path, pairs = arguments[0], arguments[1], arguments[2:]
    stages = []
    try:
        for pair in pairs:
            stage, path = pair.split("=", 1)
            stages.append((stage, read_table(path)))
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 1

    label_width = max(len(label) for _, label in CLASSES + [("", "Total")])
    column_width = 18
    rule = "=" * label_width + "".join("  " + "=" * column_width for _ in stages)
    lines = [f"Standard cells of {level} by origin, as count and area in um2,",
             "written by scripts/cell_table.py from the stage databases.", "", rule,
             "Origin".ljust(label_width) + "".join("  " + stage.ljust(column_width) for stage, _ in stages),
             rule]
    for name, label in CLASSES + [("total", "Total")]:
        cells = []
        for _, rows in stages:
            if name == "total":
                count = sum(value[0] for value in rows.values())
                area = sum(value[1] for value in rows.values())
            else:
                count, area = rows[name]
            cells.append(f"{count:,} / {area:,.0f}".ljust(column_width))
        lines.append(label.ljust(label_width) + "".join("  " + cell for cell in cells))
    lines.append(rule)
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
