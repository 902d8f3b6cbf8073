# GDS stream of a routed level

import sys

import pya

# Arguments come from klayout -rd: platform, design and build
build_dir = build  # noqa: F821
top_name = design  # noqa: F821

# Read the LEF and GDS files and the black boxes that the finish stage listed
files = {"lef": [], "gds": [], "blackbox": []}
with open(f"{build_dir}/stream.txt") as handle:
    for line in handle:
        kind, value = line.split()
        files[kind].append(value)
lefs, gdss, black_boxes = files["lef"], files["gds"], files["blackbox"]

# Take the platform's layer map and give the LEFs by full path, because the
# technology file's own LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{build_dir}/final.def", options)
top = layout.cell(top_name)
print(f"Stream: read {build_dir}/final.def with {len(lefs)} LEF files")

# Empty the cells that came from the LEFs, keeping the vias, then fill them
# from the cell libraries' and the blocks' GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gdss:
    print(f"Stream: merge {path}")
    layout.read(path)

# Copy the design's tree alone into the output, cells kept as instances
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)

# Stop on any cell left empty that is not a known black box
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if cell.name in black_boxes:
            print(f"Stream: {cell.name} has no GDS and stays a black box")
        else:
            print(f"Stream: ERROR {cell.name} has no GDS")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"Stream: ERROR orphan cell {cell.name}")
        errors += 1

output.write(f"{build_dir}/final.gds")
print(f"Stream: wrote {build_dir}/final.gds, {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
