# Sign-off of the square derivative of rbs_top
include = [
  "signoff/rbs_top.limits.toml",
  "signoff/rbs_top.common.toml",
  "signoff/rbs_top_square.faults.toml",
]
name = "rbs_top-$grade-square"
design = "designs/rbs_top_square_$grade.json"

# Netlist and layout of the derivative's own build
# The braces keep the grade apart from the folder's suffix.
[files]
synth = "build/rbs_top_${grade}_square/synth/rbs_top.v"
def = "build/rbs_top_${grade}_square/final/rbs_top.def"
gds = "build/rbs_top_${grade}_square/final/rbs_top.gds"

# Square outline
[[goal]]
figure = "die_width_um"
max = 1998

[[goal]]
figure = "die_height_um"
max = 1998
