# GDS of a routed level from its DEF (KLayout batch), cells from the platform's GDS
import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options

# The technology's LEF paths count from the DEF's folder, and a DEF streamed
# from elsewhere loses its vias with only a warning, so every LEF is named here,
# by its full path. A block whose LEF is not found becomes an empty macro, and
# its mirrored copies then land off their places (run top-11b).
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
for tag in ("L", "R", "SL"):
    lefs.append(f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef")
lefs += [os.path.abspath(name) for name in lefs_extra.split() if name]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.top_cell().cell_index()
design = layout.top_cell().name

# cell views from LEF give way to the cells' own layout
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds")

# hardened partitions bring their own streamed layout
for name in globals().get("gds_extra", "").split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# The fakeram macros ship no layout and stay empty, as black boxes.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

# Without the date stamps the same database always gives the same file, so a level above that
# hashes this GDS is not rebuilt when only the stream step ran again.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds, save_options)
print(f"wrote {gds}, top cell {design}, {errors} errors")
sys.exit(1 if errors else 0)
