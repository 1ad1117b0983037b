# ==========================================================================
# merge_gds.py  Routed cluster DEF merged with the cells' layouts
# ==========================================================================

import os
import re
import sys

import pya

lef_dir = f"{platform_dir}/lef"

# The reader takes relative LEF paths from the DEF's folder, and a macro
# whose LEF it misses is placed by its origin, which puts a mirrored block
# a whole width off. Every path is therefore made absolute.
partition_lef = os.path.abspath(partition_lef)
sensor_lef = os.path.abspath(sensor_lef)
partition_master = "hwd_regfile"

# --------------------------------------------------------------------------
# Routed DEF
# --------------------------------------------------------------------------
# LEF paths are given in full, so that the vias do not depend on the folder
# the DEF lies in.
technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [f"{lef_dir}/asap7_tech_1x_201209.lef"]
    + [f"{lef_dir}/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    + [f"{lef_dir}/fakeregfile_128x64.lef", partition_lef, sensor_lef]
)
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Abstract views are emptied, so that only real layouts are left in them.
# Via cells made from the DEF are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# --------------------------------------------------------------------------
# Partition layout
# --------------------------------------------------------------------------
# The partition's own via and macro cells may share names with the top's
# but not their shapes, so they are renamed. Its standard cells are
# emptied and take their layout from the cell libraries below.
cell_libraries = [f"{platform_dir}/gds/asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in ("R", "L", "SL")]
library_cells = set()
for path in cell_libraries:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

if partition_gds:
    partition = pya.Layout()
    partition.read(partition_gds)
    partition_top = partition.top_cell()
    if partition_top.name != partition_master:
        print(f"{partition_gds}: top cell {partition_top.name}, not {partition_master}")
        sys.exit(1)
    for cell in partition.each_cell():
        if cell.cell_index() == partition_top.cell_index():
            continue
        if cell.name in library_cells:
            cell.clear()
        elif re.fullmatch(empty_cells, cell.name):
            continue
        else:
            cell.name = f"{partition_master}_{cell.name}"
    if abs(partition.dbu - layout.dbu) > 1e-9:
        print(f"{partition_gds}: database unit {partition.dbu}, not {layout.dbu}")
        sys.exit(1)
    merged = f"{gds_file}.partition.gds"
    partition.write(merged)
    layout.read(merged)

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------
for path in cell_libraries:
    layout.read(path)

# --------------------------------------------------------------------------
# Top cell's tree
# --------------------------------------------------------------------------
# Only the blocks named in empty_cells may stay empty: the macros and the
# sensor have no layout, and the partition has none until it is routed.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

allowed_empty = re.compile(empty_cells)
missing = sorted(
    cell.name
    for cell in result.each_cell()
    if cell.is_empty() and cell.cell_index() != result_top.cell_index() and not allowed_empty.fullmatch(cell.name)
)
if missing:
    print("cells without layout: " + " ".join(missing))
    sys.exit(1)

# Each partition copy's layout must start where the DEF places it. A block
# whose LEF the reader missed is placed by its origin, and a mirrored copy
# then lies a whole width off. The partition's layout reaches 0.057 um
# below its outline, hence the tolerance.
def_text = open(def_file).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M).group(1))
expected = sorted(
    (int(x) / units, int(y) / units)
    for x, y in re.findall(rf"^\s*- \S+ {partition_master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", def_text, re.M)
)
placed = sorted(
    (instance.dbbox().left, instance.dbbox().bottom)
    for instance in result_top.each_inst() if instance.cell.name == partition_master
)
if not expected or len(placed) != len(expected) or any(
    abs(px - ex) > 0.1 or abs(py - ey) > 0.1 for (px, py), (ex, ey) in zip(placed, expected)
):
    print(f"{partition_master} copies start at {placed}, the DEF places them at {expected}")
    sys.exit(1)

result.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells")
