# Timing view and abstract of rbs_top at one corner

set corners [list $::env(CORNER)]
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
set stage_dir $::env(STAGE_DIR)
set final_dir $::env(FINAL_DIR)

# Read the final design and its parasitics at this corner alone
# With several corners loaded, every view would take the slow corner's clock to output, which hides hold misses
# in the design that instantiates the block.
read_db $final_dir/rbs_top.odb
set_wire_values

# Read the functional constraints without the port drivers
# A driving cell on the clock port would count into every arc of the view, and the design above drives the pins
# itself.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
read_modes_with_trees func $::env(SDC_DIR)
rename set_driving_cell {}
rename set_driving_cell_of_constraints set_driving_cell
read_spef -corner func_$::env(CORNER) $final_dir/rbs_top_$::env(CORNER).spef

# Write the timing view
write_timing_model -scene func_$::env(CORNER) -library_name rbs_top_$::env(CORNER) -cell_name rbs_top \
  $stage_dir/rbs_top_$::env(CORNER).lib
puts "views: wrote $stage_dir/rbs_top_$::env(CORNER).lib"

# Write the abstract, once
if {$::env(CORNER) eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/rbs_top.lef
  puts "views: wrote $stage_dir/rbs_top.lef"
}
