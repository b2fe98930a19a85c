# Picture of the routed rbs_top

source [file dirname [info script]]/setup.tcl

# Read the final layout
read_physical_views
read_def $::env(INPUT_DEF)

# Draw cells, macros, and the signal and clock wires
# Fill cells are left out, so that the rows show how full they are.
save_image -width $::env(WIDTH) \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE)
puts "picture: $::env(IMAGE)"
