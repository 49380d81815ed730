# GDS stream of the final DEF

import sys
import pya

# Read the DEF with the platform's layer map, every cell left as an empty instance
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = f"{platform}/lef"
config.lef_files = [
    f"{lef_dir}/asap7_tech_1x_201209.lef",
    f"{lef_dir}/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{lef_dir}/fakeram_256x64.lef",
]
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}")

# Fill the cells from the kit's GDS
for flavor in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds")

# Drop the library cells that the block does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Keep the macro as a black box, since the platform ships no layout for it
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or
         (cell.is_empty() and cell.cell_index() != top.cell_index())]
black_boxes = [name for name in empty if name == "fakeram_256x64"]
missing = [name for name in empty if name != "fakeram_256x64"]
if missing:
    print(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)
for name in black_boxes:
    layout.cell(name).ghost_cell = False
print(f"black boxes: {' '.join(black_boxes) or 'none'}")

layout.write(gds_file)
print(f"wrote {gds_file} with {sum(1 for _ in top.each_inst())} instances in {top.name}")
