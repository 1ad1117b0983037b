#!/usr/bin/env python3
# ==========================================================================
# check_layout_area.py  Utilization and channels of a routed layout
# ==========================================================================
# Usage: check_layout_area.py regfile PARTITION.def
#        check_layout_area.py cluster TOP.def PARTITION.lef PARTITION.def
# Exit 0 when every check passes or is pending, 1 when one fails, 2 on an
# input that is missing or cannot be read.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import (BLOCK_MASTERS, FILL_CELL, PLATFORM_DIR, PROJECT_DIR, Def, InputError, Verdicts,
                          abstract_matches, box_area, main_guard, overlap_area, overlaps, read_lef, setting_number, settings,
                          standard_lefs)

# The specification's partition utilization
utilization_target_pct = 56.0
position_tolerance_um = 0.5
keepout_slack_um = 0.005
partition_master = "hwd_regfile"


def partition_utilization(def_path):
    """Standard cells and taps, fill and decap aside, over the core less the
    macros' footprints, in percent, with the areas."""
    sizes, _ = read_lef(standard_lefs() + [os.path.join(PLATFORM_DIR, "lef", "fakeram7_64x256.lef")])
    layout = Def(def_path)
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for name, master, orient, box in layout.components(sizes):
        if sizes[master][2] == "BLOCK":
            macro_area += box_area(box)
        elif not FILL_CELL.match(master):
            cell_area += box_area(box)
            cells += 1
    free_area = box_area(layout.die) - macro_area
    if free_area <= 0:
        raise InputError(f"{def_path}: the macros fill the core")
    return 100.0 * cell_area / free_area, cell_area, free_area, cells


def check_regfile(arguments):
    if len(arguments) != 1:
        raise InputError("usage: check_layout_area.py regfile PARTITION.def")
    verdicts = Verdicts("layout_regfile", "PARTITION AREA CHECK")
    utilization, cell_area, free_area, cells = partition_utilization(arguments[0])
    verdicts.report("utilization", utilization >= utilization_target_pct,
                    f"{utilization:.1f}% (target {utilization_target_pct:.0f}%), {cells} cells of {cell_area:.0f} um2 "
                    f"over {free_area:.0f} um2 of core less macros")
    return verdicts.finish()


def check_cluster(arguments):
    if len(arguments) != 3:
        raise InputError("usage: check_layout_area.py cluster TOP.def PARTITION.lef PARTITION.def")
    top_path, partition_lef, partition_def = arguments
    values = settings("cluster")
    channel_limit_um = setting_number(values, "channel_limit_um")
    spine_width_um = setting_number(values, "spine_width_um")

    lefs = standard_lefs() + [os.path.join(PLATFORM_DIR, "lef", "fakeregfile_128x64.lef"),
                              os.path.join(PROJECT_DIR, "views", "droop_thermal_sensor.lef"), partition_lef]
    sizes, _ = read_lef(lefs)
    if partition_master not in sizes:
        raise InputError(f"{partition_lef}: no {partition_master}")
    layout = Def(top_path)
    components = layout.components(sizes)
    verdicts = Verdicts("layout_cluster", "CLUSTER AREA CHECK")

    # Partition instances
    partitions = {name: box for name, master, orient, box in components if master == partition_master}
    expected = [f"u_regfile{index}" for index in range(4)]
    if sorted(partitions) != expected:
        verdicts.report("partitions", False, f"instances {' '.join(sorted(partitions)) or 'none'}, expected {' '.join(expected)}")
        return verdicts.finish()

    # Each instance holds the partition's own cells, and the top places none
    # of its own over it.
    same_outline, detail = abstract_matches(sizes, partition_master, Def(partition_def))
    verdicts.report("partition_abstract", same_outline, detail)
    utilization, cell_area, free_area, cells = partition_utilization(partition_def)
    for name in expected:
        intruders = [other for other, master, orient, box in components
                     if master != partition_master and overlaps(box, partitions[name], keepout_slack_um)]
        detail = f"{utilization:.1f}% (target {utilization_target_pct:.0f}%) from the partition's layout"
        if intruders:
            detail += f", {len(intruders)} top cells over it, first {intruders[0]}"
        verdicts.report(f"utilization_{name}", utilization >= utilization_target_pct and not intruders, detail)

    # Channels between stacked partitions (y) and the spine between the
    # sides (x)
    die_x1, die_y1, die_x2, die_y2 = layout.die
    west = sorted((name for name in expected if partitions[name][0] < (die_x1 + die_x2) / 2), key=lambda name: partitions[name][1])
    east = sorted((name for name in expected if name not in west), key=lambda name: partitions[name][1])
    if len(west) != 2 or len(east) != 2:
        verdicts.report("channels", False, f"{len(west)} partitions west and {len(east)} east, expected 2 and 2")
        return verdicts.finish()
    channel_boxes = []
    y_faults = []
    y_widths = []
    for south, north in (west, east):
        gap = partitions[north][1] - partitions[south][3]
        y_widths.append(f"{south}-{north} {gap:.3f}")
        if gap < 0 or gap > channel_limit_um:
            y_faults.append(f"{south}-{north} {gap:.3f} um")
        channel_boxes.append((max(partitions[south][0], partitions[north][0]), partitions[south][3],
                              min(partitions[south][2], partitions[north][2]), partitions[north][1]))
    channel_cells = [name for name, master, orient, box in components
                     if master != partition_master and any(overlaps(box, channel, keepout_slack_um) for channel in channel_boxes)]
    detail = f"{', '.join(y_widths)} um (limit {channel_limit_um:g})"
    if y_faults:
        detail += f", over the limit: {', '.join(y_faults)}"
    if channel_cells:
        detail += f", {len(channel_cells)} cells in the channels, first {channel_cells[0]}"
    verdicts.report("channels_y", not y_faults and not channel_cells, detail)

    x_widths = []
    x_faults = []
    for west_name, east_name in zip(west, east):
        gap = partitions[east_name][0] - partitions[west_name][2]
        x_widths.append(f"{west_name}-{east_name} {gap:.3f}")
        if abs(gap - spine_width_um) > position_tolerance_um:
            x_faults.append(f"{west_name}-{east_name} {gap:.3f} um")
    detail = f"{', '.join(x_widths)} um, the spine ({spine_width_um:g} um)"
    if x_faults:
        detail += f", off the spine width: {', '.join(x_faults)}"
    verdicts.report("channels_x", not x_faults, detail)

    # Spine core: the strip between the sides, over the whole die height
    spine = (max(partitions[name][2] for name in west), die_y1, min(partitions[name][0] for name in east), die_y2)
    if spine[2] <= spine[0]:
        verdicts.report("spine", False, "the sides overlap")
        return verdicts.finish()
    cell_area = 0.0
    macro_area = 0.0
    for name, master, orient, box in components:
        if master == partition_master or FILL_CELL.match(master):
            continue
        share = overlap_area(box, spine)
        if master in BLOCK_MASTERS:
            macro_area += share
        else:
            cell_area += share
    spine_area = box_area(spine)
    verdicts.info("utilization_spine",
                  f"{100.0 * (cell_area + macro_area) / spine_area:.1f}% (cells {cell_area:.0f} um2 and macros "
                  f"{macro_area:.0f} um2 over {spine[2] - spine[0]:.3f} x {spine[3] - spine[1]:.3f} um); "
                  f"cells alone over the spine less macros {100.0 * cell_area / (spine_area - macro_area):.1f}%")
    return verdicts.finish()


def main(arguments):
    if arguments and arguments[0] == "regfile":
        return check_regfile(arguments[1:])
    if arguments and arguments[0] == "cluster":
        return check_cluster(arguments[1:])
    raise InputError("usage: check_layout_area.py regfile|cluster FILES")


if __name__ == "__main__":
    main_guard(main)
