# Sign-off of release 2.1 of the square derivative at 120 MHz
include = [
  "signoff/rbs_top.limits.toml",
  "signoff/rbs_top.common.toml",
  "signoff/rbs_top_square_v1.faults.toml",
]
name = "rbs_top-$grade-square-v1"
design = "designs/rbs_top_square_v1_$grade.json"

# Netlist and layout of the release's own build
[files]
synth = "build/rbs_top_${grade}_square_v1/synth/rbs_top.v"
def = "build/rbs_top_${grade}_square_v1/final/rbs_top.def"
gds = "build/rbs_top_${grade}_square_v1/final/rbs_top.gds"

# Square outline
[[goal]]
figure = "die_width_um"
max = 1998

[[goal]]
figure = "die_height_um"
max = 1998
