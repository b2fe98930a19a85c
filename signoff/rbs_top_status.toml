# Sign-off of the STATUS ECO on the release layout of rbs_top
include = [
  "signoff/rbs_top.limits.toml",
  "signoff/rbs_top.common.toml",
  "signoff/rbs_top_status.faults.toml",
]
name = "rbs_top-$grade-status"
design = "designs/rbs_top_status_$grade.json"

# The changed RTL's netlist is the reference, and the layout is the release layout with the ECO
[files]
synth = "build/rbs_top_$grade/status/synth/rbs_top.v"
def = "build/rbs_top_$grade/status/final/rbs_top.def"
gds = "build/rbs_top_$grade/status/final/rbs_top.gds"

[frozen]
start = "build/rbs_top_$grade/final/rbs_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Size of the ECO, as the specification derives it (STATUS work bits, Size)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 55

[[goal]]
figure = "nets_rerouted"
max = 162
