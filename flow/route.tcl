# Routing of rbs_top

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/read_delays.tcl
set stage_dir $::env(STAGE_DIR)

# Read the design with its trees, each mode at both corners
read_db $::env(INPUT_DB)
set_wire_values
read_modes_with_trees $::env(MODES) $::env(SDC_DIR)
set block [ord::get_db_block]

# Drop the congestion reports of an earlier run
# The router writes a report only where a route ends with overflow, so an old one could otherwise stand.
file delete {*}[glob -nocomplain $stage_dir/congestion*.rpt]

# Reserve routing resources
# Metal2 keeps 0.3 of its tracks back for pin access and Metal3 0.15: at 0.45 and 0.5 the mouth of the channel between
# the lower signal-value pair overflowed, where all the channel's wires turn towards the packer. Detailed routing
# closes in seconds with what is left.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set metal2_reserve 0.3
if {[info exists ::env(METAL2_RESERVE)] && $::env(METAL2_RESERVE) ne ""} {
  set metal2_reserve $::env(METAL2_RESERVE)
}
set_global_routing_layer_adjustment Metal2 $metal2_reserve
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# Drop the overflow markers ahead of a complete global route
# The router stores a marker for each gcell edge over its adjusted capacity. A route that ends without overflow, or an
# incremental one that touches no net, stores none and leaves those of the route before, so markers are dropped only
# where every net is routed again, and stale ones can only stop the flow, never pass it.
proc clear_overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# Return the tracks by which the last global route exceeds the adjusted capacity, in all and on the worst edge
proc route_overflow {{category ""}} {
  if {$category eq ""} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category eq "NULL"} {
      return {0 0}
    }
  }
  set total 0
  set worst 0
  foreach marker [$category getMarkers] {
    if {![regexp {congestion:(\d+)} [$marker getComment] -> excess]} {
      error "route: overflow marker without a count: [$marker getComment]"
    }
    incr total $excess
    set worst [expr {max($worst, $excess)}]
  }
  foreach inner [$category getMarkerCategories] {
    lassign [route_overflow $inner] inner_total inner_worst
    incr total $inner_total
    set worst [expr {max($worst, $inner_worst)}]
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
clear_overflow
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
lassign [route_overflow] excess_tracks excess_edge
puts "route: global route over the adjusted capacity by $excess_tracks tracks, at most $excess_edge on one edge"

# Repair slew, load and fanout on the routes, on the nets of held ports too
estimate_parasitics -global_routing
set held [lift_held_ports]
puts "route: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations on all nets"
repair_design -slew_margin 10 -cap_margin 10
restore_held_ports $held
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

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

  # Pad only the ends under the hold margin, to the margin
  # Padding every end further added about 500 hold buffers here, mostly on shift paths in the macro channels.
  repair_timing -hold -hold_margin 0.05 -hold_missed_only
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_scene_timing $stage_dir groute_repaired
}

# Protect long nets against antenna charge
# Diodes go in on the global routes and are legalized with the rest, so that detailed routing sees them.
repair_antennas sg13g2_antennanp -ratio_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_antenna.rpt
check_placement

# Route every net again where overflow may be left
# An incremental update reroutes only the nets that an edit touched, and can leave an edge beside a macro corner a
# track over its capacity. A complete route rips up and reroutes the neighbours as well.
lassign [route_overflow] excess_tracks excess_edge
if {$excess_tracks > 0} {
  puts "route: incremental routes may end $excess_tracks tracks over the adjusted capacity; routing all nets again"
  clear_overflow
  global_route -congestion_report_file $stage_dir/congestion_final.rpt
  estimate_parasitics -global_routing
}

# Clock the read registers later where a read path still fails on the global routes
# The tree stage judges the paths that start at the read registers before global routing and its repairs, and
# holds a delay back where they look short. At 150 MHz in release 2.2 it left u_value1's port-A reads 0.3 ns short,
# with 0.613 ns onward there against 1.485 ns on the repaired routes. Releases 1.6 and 2.2 take this step
# (READ_DELAYS_ON_ROUTES), and the earlier ones are built as released.
if {$::env(READ_DELAYS_ON_ROUTES) && [worst_setup_slack] < 0} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set added [delay_read_registers $macros $stage_dir/sram_read_delays_routed.rpt {global_route -start_incremental} \
    "detailed_placement; global_route -end_incremental -congestion_report_file $stage_dir/congestion_read_delays.rpt; estimate_parasitics -global_routing"]
  puts "route: $added delay cells ahead of read clock gates on the global routes"
  report_scene_timing $stage_dir groute_read_delays
}

# Stop ahead of detailed routing on any overflow or missed timing
# A detailed route of a congested or failing design costs most of the run and settles nothing.
check_spare_flops "global routing"
write_db $stage_dir/groute.odb
set worst [worst_setup_slack]
lassign [route_overflow] excess_tracks excess_edge
puts "route: global route ends $excess_tracks tracks over the adjusted capacity, with [format %.3f $worst] ns of setup slack"
if {$excess_tracks > 0 || $worst < -0.1} {
  error "route: global route ends $excess_tracks tracks over the adjusted capacity and with [format %.3f $worst] ns of setup slack"
}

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
check_spare_flops "detailed routing"
write_db $stage_dir/route.odb
write_def $stage_dir/route.def

# Time the routed design on extracted parasitics
write_corner_spefs $stage_dir route
read_scene_spefs $stage_dir route
report_scene_timing $stage_dir route
report_design_area
puts "route: written to $stage_dir"
