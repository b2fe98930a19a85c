# Sign-off of release 1.6 on the 3:2 die at 150 MHz
include = [
  "signoff/rbs_top.limits.toml",
  "signoff/rbs_top.common.toml",
  "signoff/rbs_top_fixes_150.faults.toml",
]

# The name, design and files are fixed for the grade. The modes still take their periods from the grade, so run
# this file with -D grade=150.
name = "rbs_top-150-fixes"
design = "designs/rbs_top_fixes_150.json"

# Netlist and layout of the grade's own build
[files]
synth = "build/rbs_top_150_fixes/synth/rbs_top.v"
def = "build/rbs_top_150_fixes/final/rbs_top.def"
gds = "build/rbs_top_150_fixes/final/rbs_top.gds"
