import sys

import pya

# technology and layer map of the platform, with the LEF files named here
# rather than found beside the DEF, where the partition's own abstract lies
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split(",")

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: {design} has no cell {top}")

# cell views from the DEF give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in layouts.split(","):
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = set(black_boxes.split(","))
for cell in merged.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1
    elif cell.is_empty() and cell.name not in allowed:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} cell(s) wrong, no layout written")
merged.write(output)
print(f"stream: wrote {output} with {merged.cells()} cells")
