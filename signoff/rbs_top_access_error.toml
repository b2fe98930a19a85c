# Sign-off of the access error fix on the spare cells of rbs_top
include = [
  "signoff/rbs_top.limits.toml",
  "signoff/rbs_top.common.toml",
  "signoff/rbs_top_access_error.faults.toml",
]
name = "rbs_top-$grade-access-error"
design = "designs/rbs_top_access_error_$grade.json"

# The changed RTL's netlist is the reference, and the layout is release 1.4's with the fix in metal
[files]
synth = "build/rbs_top_$grade/access_error/synth/rbs_top.v"
def = "build/rbs_top_$grade/access_error/final/rbs_top.def"
gds = "build/rbs_top_$grade/access_error/final/rbs_top.gds"

# A metal-only fix: every cell stays in place, and so do the power grid's own layers above Metal5
[frozen]
start = "build/rbs_top_$grade/spares/final/rbs_top.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Size of the fix, as the specification derives it (Access error fix, Size)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 110
