# Routing of rbs_top

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
set stage_dir $::env(STAGE_DIR)

# Read the design with its trees, each mode at both corners
read_db $::env(INPUT_DB)
set_wire_values
read_modes_with_trees $::env(MODES) $::env(SDC_DIR)
set block [ord::get_db_block]

# Reserve routing resources
# The via stacks from the rails up to the TopMetal1 straps already take about a quarter of the vertical tracks on
# Metal2 and Metal4, so Metal2 keeps only 0.3 of its tracks back for pin access: at 0.45 the 10 um strips between
# the macro stacks and the core edge overflowed. Metal3 keeps little back too: at 0.5 the channel between the lower
# signal-value pair overflowed at its east mouth, where all the channel's wires turn towards the packer.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# Return the tracks by which the congestion report's gcell edges exceed their adjusted capacity, in all and at worst
proc overflow_of {report_file} {
  set total 0
  set worst 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach line [split [read $report] \n] {
      if {[regexp {congestion:(\d+)} $line -> excess]} {
        incr total $excess
        set worst [expr {max($worst, $excess)}]
      }
    }
    close $report
  }
  return [list $total $worst]
}

# Put a diode beside each input pin
# The block's abstract carries no antenna figures, so the design above it can't see the gates behind an input, and
# a long wire there could break the antenna rule unseen.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set diode [odb::dbInst_create $block $diode_master "diode_[string map {[ _ ] {}} [$bterm getName]]"]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation [$pin_box xMin] [$pin_box yMin]
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
detailed_placement
puts "route: $diodes diodes at the input pins"

# Route globally
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
set overflow [overflow_of $stage_dir/congestion.rpt]
puts "route: global route over the adjusted capacity by [lindex $overflow 0] tracks, at most [lindex $overflow 1] on one edge"

# Repair slew, load and fanout on the routes, on the nets of held ports too
estimate_parasitics -global_routing
set held [lift_held_ports]
puts "route: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations on all nets"
repair_design -slew_margin 10 -cap_margin 10
restore_held_ports $held
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
set overflow [overflow_of $stage_dir/congestion.rpt]

# Time every mode on the routes
estimate_parasitics -global_routing
report_scene_timing $stage_dir groute

# Repair on the global routes where a limit or a slack fails
# New and moved cells are rerouted incrementally, so the other routes stay as they are.
set failing 0
foreach scene [sta::scenes] {
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
    set failing 1
  }
}
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 || [sta::max_fanout_violation_count] > 0} {
  set failing 1
}
if {$failing} {
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.05
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
  set overflow [overflow_of $stage_dir/congestion_repair.rpt]
  estimate_parasitics -global_routing
  report_scene_timing $stage_dir groute_repaired
}

# Stop ahead of detailed routing on overflow or missed timing
# A detailed route of a congested or failing design costs most of the run and settles nothing. A few edges over
# their adjusted capacity by one track pass: the global router leaves them beside macro corners whatever the
# adjustments, and detailed routing has the tracks that the adjustment holds back for pin access.
write_db $stage_dir/groute.odb
set worst [worst_setup_slack]
lassign $overflow excess_tracks excess_edge
if {$excess_tracks > 5 || $excess_edge > 1 || $worst < -0.1} {
  error "route: global route ends $excess_tracks tracks over the adjusted capacity and with [format %.3f $worst] ns of setup slack"
}

# Protect long nets against antenna charge
# Diodes go in on the global routes and are legalized with the rest, so that detailed routing sees them.
repair_antennas sg13g2_antennanp -ratio_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_antenna.rpt
check_placement

# Fill the rows
# Plain fill cells only: the kit's decap cells break rule M1.b beside some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route in detail
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# Repair the antenna violations that remain, and route again
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $stage_dir/antenna_$round.rpt]
  puts "route: antenna check $round finds $violations violating nets"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
}

# Write the routed design ahead of extraction
write_db $stage_dir/route.odb
write_def $stage_dir/route.def

# Time the routed design on extracted parasitics
write_corner_spefs $stage_dir route
read_scene_spefs $stage_dir route
report_scene_timing $stage_dir route
report_design_area
puts "route: written to $stage_dir"
