# Stream the final DEF to GDS with the kit's cell layouts

import os
import sys

import pya

design_def = os.path.abspath(def_file)
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in cell_gds.split()]

# Read the DEF with the kit's layer map
# LEF paths are absolute here: a layer map or technology file that names them relative to the DEF's folder loses
# the vias, with a warning only, when the DEF is streamed from another folder.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(layer_map)
config.lef_files = lef_files
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {design_def} has no cell {top_name}")
print(f"gds: read {design_def}, {top.child_instances()} instances")

# Replace each cell's LEF abstract by its layout
# The via cells of the DEF keep their shapes. The SRAMs share some inner cells, equal in each file, which the
# later file overwrites.
placed = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
for cell in placed:
    cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files:
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Stop on a cell without layout
empty = sorted(cell.name for cell in placed if cell.is_empty())
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

# Keep the design's own tree and write it
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(os.path.abspath(out_file))
print(f"gds: wrote {out_file} with {len(placed)} cells")
