# Timing ECO on the routed rbs_top

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
set stage_dir $::env(STAGE_DIR)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the routed design, each mode at both corners
read_db $::env(INPUT_DB)
set_wire_values
read_modes_with_trees $::env(MODES) $::env(SDC_DIR)
set block [ord::get_db_block]

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Return the sign-off SPEF of a corner, or nothing
# Sign-off names its parasitics by the kit's corner. They serve only if they were extracted from this same routed
# design, which the checksum that the final stage recorded beside them tells.
proc signoff_spef {corner} {
  set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : ""}]
  if {$signoff_dir eq ""} {
    return ""
  }
  set name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set spef $signoff_dir/parasitics/$name.spef
  if {![file exists $spef]} {
    return ""
  }
  return $spef
}

# Read sign-off's parasitics where they belong to this design, else extract
set source_file $::env(SOURCE_RECORD)
set from_signoff 0
if {[file exists $source_file] && [signoff_spef slow] ne "" && [signoff_spef fast] ne ""} {
  set record [open $source_file]
  set recorded [string trim [read $record]]
  close $record
  set current [lindex [exec sha256sum $::env(INPUT_DB)] 0]
  set from_signoff [expr {$recorded eq $current}]
}
if {$from_signoff} {
  foreach scene [scene_names] {
    read_spef -corner $scene [signoff_spef [lindex [split $scene _] end]]
  }
  puts "eco: timed on sign-off's parasitics"
} else {
  write_corner_spefs $stage_dir eco_before
  read_scene_spefs $stage_dir eco_before
  puts "eco: timed on parasitics extracted here"
}

# Repair the limits of the nets of held ports
# An edit made here starts the ECO.
set held [lift_held_ports]
set held_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: $held_violations limits broken on all nets"
set editing 0
if {$held_violations > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design
  set editing 1
}
restore_held_ports $held
report_scene_timing $stage_dir eco_before

# Find the nets to route again
set reroute_nets {}
foreach name $::env(ECO_REROUTE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco: no routed net $name to route again"
  }
  lappend reroute_nets $net
}

# Pass the design on unchanged when nothing fails
set failing [expr {$held_violations + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
foreach scene [sta::scenes] {
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
    incr failing
  }
}
if {$failing == 0 && [llength $reroute_nets] == 0} {
  file copy -force $::env(INPUT_DB) $stage_dir/eco.odb
  file mtime $stage_dir/eco.odb [clock seconds]
  puts "eco: nothing fails, the routed design passes on unchanged"
  exit
}

# Repair limits, setup and hold
if {!$editing} {
  remove_fillers
  global_route -start_incremental
}
if {$failing > 0} {
  repair_design
  repair_timing -setup -setup_margin 0.05

  # Pad only the ends that miss hold
  # Ends that meet hold by less than the margin are left alone, because padding them all costs hundreds of buffers
  # in the macro channels for paths that sign-off passes.
  repair_timing -hold -hold_margin 0.05 -hold_missed_only
}

# Legalize the new and resized cells alone
# Every other cell is locked, so that the routes that stay fit their pins.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] cells new, resized or moved"

# Take the wires off every net of a changed cell and every net to route again, and route the edits
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $reroute_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# Cure antennas that the new routes made
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $stage_dir/antenna_$round.rpt]
  puts "eco: antenna check $round finds $violations violating nets"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_placement
  detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement

# Write the repaired design and time it
check_spare_flops "the timing ECO"
write_db $stage_dir/eco.odb
write_corner_spefs $stage_dir eco_after
read_scene_spefs $stage_dir eco_after
report_scene_timing $stage_dir eco_after
puts "eco: written to $stage_dir"
