# ==========================================================================
# merge_gds.py  Routed cluster DEF merged with the cells' layouts
# ==========================================================================

import re
import sys

import pya

lef_dir = f"{platform_dir}/lef"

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
# Cell layouts
# --------------------------------------------------------------------------
for flavor in ("R", "L", "SL"):
    layout.read(f"{platform_dir}/gds/asap7sc7p5t_28_{flavor}_220121a.gds")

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

result.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells")
