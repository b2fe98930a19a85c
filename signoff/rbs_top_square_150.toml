# Sign-off of the square derivative's 150 MHz grade
include = [
  "signoff/rbs_top.limits.toml",
  "signoff/rbs_top.common.toml",
  "signoff/rbs_top_square_150.faults.toml",
]

# The name, design and files are fixed, because designs/rbs_top_square_120.json is release 2.0's. The modes still
# take their periods from the grade, so run this file with -D grade=150 and never with the common default of 120.
name = "rbs_top-150-square"
design = "designs/rbs_top_square_150.json"

# Netlist and layout of the grade's own build
[files]
synth = "build/rbs_top_150_square/synth/rbs_top.v"
def = "build/rbs_top_150_square/final/rbs_top.def"
gds = "build/rbs_top_150_square/final/rbs_top.gds"

# Square outline
[[goal]]
figure = "die_width_um"
max = 1998

[[goal]]
figure = "die_height_um"
max = 1998
