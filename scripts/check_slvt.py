#!/usr/bin/env python3
# ==========================================================================
# check_slvt.py  SLVT share of cells at both levels
# ==========================================================================
# Usage: check_slvt.py PARTITION.def [TOP.def]
# Exit 0 when every check passes or is pending, 1 when one fails, 2 on an
# input that is missing or cannot be read.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import BLOCK_MASTERS, COMPONENT, FILL_CELL, STD_CELL, Def, InputError, Verdicts, main_guard

slvt_limit_pct = 32.0
partition_master = "hwd_regfile"


def count_cells(def_path):
    """Standard cells by threshold flavor, fill and decap aside, and the
    instances of each block master."""
    flavors = {"R": 0, "L": 0, "SL": 0}
    blocks = {}
    for entry in Def(def_path).entries("COMPONENTS"):
        match = COMPONENT.match(entry)
        if not match:
            raise InputError(f"{def_path}: unparsed component: {entry[:160]}")
        master = match.group(2)
        if master in BLOCK_MASTERS:
            blocks[master] = blocks.get(master, 0) + 1
            continue
        cell = STD_CELL.match(master)
        if not cell:
            raise InputError(f"{def_path}: {master} is neither a standard cell nor a known block")
        if not FILL_CELL.match(master):
            flavors[cell.group(2)] += 1
    if not sum(flavors.values()):
        raise InputError(f"{def_path}: no standard cells")
    return flavors, blocks


def share(flavors):
    return 100.0 * flavors["SL"] / sum(flavors.values())


def describe(flavors):
    total = sum(flavors.values())
    return (f"{share(flavors):.1f}% (limit {slvt_limit_pct:.0f}%), {flavors['SL']} SLVT of {total} cells, "
            f"{flavors['L']} LVT, {flavors['R']} RVT")


def main(arguments):
    if len(arguments) not in (1, 2):
        raise InputError("usage: check_slvt.py PARTITION.def [TOP.def]")
    verdicts = Verdicts("layout_cluster" if len(arguments) == 2 else "layout_regfile", "SLVT CHECK")

    partition, _ = count_cells(arguments[0])
    verdicts.report("slvt_partition", share(partition) <= slvt_limit_pct, describe(partition))
    if len(arguments) == 1:
        return verdicts.finish()

    top, blocks = count_cells(arguments[1])
    verdicts.report("slvt_top", share(top) <= slvt_limit_pct, describe(top))

    # The cluster as built: the top's own cells and each partition copy
    copies = blocks.get(partition_master, 0)
    if copies != 4:
        verdicts.report("slvt_cluster", False, f"{copies} {partition_master} instances in the top, expected 4")
        return verdicts.finish()
    cluster = {flavor: top[flavor] + copies * partition[flavor] for flavor in top}
    verdicts.report("slvt_cluster", share(cluster) <= slvt_limit_pct, describe(cluster) + f", with {copies} partitions")
    return verdicts.finish()


if __name__ == "__main__":
    main_guard(main)
