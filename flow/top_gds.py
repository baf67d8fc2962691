import sys

import pya

# technology and layer map of the platform, with the LEF files named here
# rather than found beside the DEF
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

# Cell views from the DEF give way to the kit's layouts. The partitions'
# abstracts are renamed, so that their own layouts come in under their
# names and take over the instances.
blocks = dict(item.split("=") for item in partitions.split(","))
abstracts = {}
for cell in list(layout.each_cell()):
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    if cell.name in blocks:
        abstracts[cell.name] = cell.cell_index()
        cell.name = cell.name + "_abstract"
for path in layouts.split(","):
    layout.read(path)

# A partition's standard cells and vias are the ones already read, so cells
# of a known name are skipped.
# Cells that a partition's own layout leaves empty, its memories, stay black
# boxes here too.
reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
allowed = set()
for name, path in blocks.items():
    own = pya.Layout()
    own.read(path)
    allowed |= {cell.name for cell in own.each_cell() if cell.is_empty()}
    layout.read(path, reading)
    block = layout.cell(name)
    if block is None or block.is_empty():
        sys.exit(f"stream: {path} has no layout of {name}")
    instances = [inst for inst in top_cell.each_inst() if inst.cell_index == abstracts[name]]
    for inst in instances:
        inst.cell_index = block.cell_index()
    print(f"stream: {len(instances)} instances of {name} from {path}")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

errors = 0
for cell in merged.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1
    elif cell.is_empty() and cell.name not in allowed:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name.endswith("_abstract"):
        print(f"stream: abstract {cell.name} is still placed")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} cell(s) wrong, no layout written")
merged.write(output)
print(f"stream: wrote {output} with {merged.cells()} cells")
