# deliberate test bug: two TopMetal2 lines 10 um wide run 100 um side by side 3 um apart in a copy of the GDS
#
# python3 tests/faults/topmetal2_wide_lines.py GDS DAMAGED_GDS
# make topmetal2 TOPMETAL2_GDS=DAMAGED_GDS must then fail with exactly one place listed. The other pairs below keep
# to the rule (wider space, shorter run, lines of 5 um or less) and must not be listed.

import sys

import klayout.db as db

gds_path, damaged_path = sys.argv[1:3]
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cells()[0]
layer = layout.layer(db.LayerInfo(134, 0))
origin = top.bbox().p1.to_dtype(layout.dbu)

# Draw pairs of lines as (width, space, run, second width) in um, one above the other
pairs = [
    (10.0, 3.0, 100.0, 10.0),
    (10.0, 6.0, 100.0, 10.0),
    (10.0, 3.0, 40.0, 10.0),
    (4.0, 3.0, 100.0, 4.0),
    (5.0, 3.0, 100.0, 5.0),
    (10.0, 5.0, 100.0, 3.0),
]
y = origin.y + 100.0
for width, space, run, second_width in pairs:
    x = origin.x + 100.0
    top.shapes(layer).insert(db.DBox(x, y, x + run, y + width))
    top.shapes(layer).insert(db.DBox(x, y + width + space, x + run, y + width + space + second_width))
    print(f"fault: lines {width} and {second_width} um wide, {space} um apart over {run} um at y {y:.1f} um")
    y += width + space + second_width + 20.0

layout.write(damaged_path)
print(f"fault: written {damaged_path}")
