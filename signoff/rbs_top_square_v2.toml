# Sign-off of release 2.2 of the square derivative at 120 MHz
include = [
  "signoff/rbs_top.limits.toml",
  "signoff/rbs_top.common.toml",
  "signoff/rbs_top_square_v2.faults.toml",
]

# The name, design and files are fixed for the grade. The modes still take their periods from the grade, so run
# this file with -D grade=120.
name = "rbs_top-120-square-fixes"
design = "designs/rbs_top_square_fixes_120.json"

# Netlist and layout of the grade's own build
[files]
synth = "build/rbs_top_120_square_fixes/synth/rbs_top.v"
def = "build/rbs_top_120_square_fixes/final/rbs_top.def"
gds = "build/rbs_top_120_square_fixes/final/rbs_top.gds"

# Square outline
[[goal]]
figure = "die_width_um"
max = 1998

[[goal]]
figure = "die_height_um"
max = 1998
