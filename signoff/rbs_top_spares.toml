# Sign-off of the spare cell islands on the STATUS ECO's layout of rbs_top
include = [
  "signoff/rbs_top.limits.toml",
  "signoff/rbs_top.common.toml",
  "signoff/rbs_top_status.faults.toml",
]
name = "rbs_top-$grade-spares"
design = "designs/rbs_top_status_$grade.json"

# The function is that of the STATUS ECO, so its netlist stays the reference
[files]
synth = "build/rbs_top_$grade/status/synth/rbs_top.v"
def = "build/rbs_top_$grade/spares/final/rbs_top.def"
gds = "build/rbs_top_$grade/spares/final/rbs_top.gds"

[frozen]
start = "build/rbs_top_$grade/status/final/rbs_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "The logic and clock tree kinds count every added flip-flop as a change, whatever drives its clock, and each island holds one spare flip-flop with its clock tied low. Every island cell, tie cells included, is named spare_ISLAND_KIND_INDEX, and a changed start register or tree cell keeps its own name and still fails."

# Size of the ECO, as the specification derives it (Spare cells, Count and size)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 574

[[goal]]
figure = "nets_rerouted"
max = 328
