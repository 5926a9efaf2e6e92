import os
import sys

import pya

top_name = "refx"
tech_lyt = os.path.join(platform, "KLayout", "asap7.lyt")
lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram7_128x64.lef",
    )
]
cell_gds = [os.path.join(platform, "gds", name) for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]

# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF read from elsewhere then loses every
# via with only a warning. The LEF files are therefore given with full paths.
technology = pya.Technology()
technology.load(tech_lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# cells from the LEF are emptied and filled from the kit's GDS; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# The kit has no layout for the fakeram macros, so they stay empty and are judged as black boxes.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
print(f"gds: {sum(1 for _ in merged.each_cell())} cells, {vias} via cells")
if vias == 0:
    print("gds: no via cells, so the LEF was not read")
    errors += 1

merged.write(gds_file)
sys.exit(1 if errors else 0)
