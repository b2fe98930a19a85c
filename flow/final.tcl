# Final database, netlist and parasitics of rbs_top

set corners {slow fast typical}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
set stage_dir $::env(STAGE_DIR)

# Read the routed design
read_db $::env(INPUT_DB)
set_wire_values
set block [ord::get_db_block]

# Check the routes, antennas and placement once more
# The router's own check runs on the whole die, so that a marker left by an earlier step shows here.
check_placement
drt::check_drc -output_file $stage_dir/drc.rpt
set markers [regexp -all -line {^\s*violation type} [exec cat $stage_dir/drc.rpt]]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "final: $markers routing rule markers, $antennas nets break the antenna rules"
if {$markers > 0 || $antennas > 0} {
  error "final: the routed design breaks the routing or antenna rules"
}

# Write the database, the DEF and the netlist
# They are written ahead of extraction, which drops the router's patches from the database.
check_spare_flops "the final stage"
write_db $stage_dir/rbs_top.odb
write_def $stage_dir/rbs_top.def
write_verilog $stage_dir/rbs_top.v
write_verilog -include_pwr_gnd $stage_dir/rbs_top_powered.v

# Extract the parasitics and write one SPEF for each corner
write_corner_spefs $stage_dir rbs_top

# Time every mode at every corner on the extracted parasitics
read_modes_with_trees $::env(MODES) $::env(SDC_DIR)
read_scene_spefs $stage_dir rbs_top
report_scene_timing $stage_dir final
report_clock_min_period > $stage_dir/min_period.rpt

# Check the limits on the nets of held ports too
set held [lift_held_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/final_limits_all_nets.rpt
puts "final: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}] limits broken on all nets"
restore_held_ports $held

# Write the functional constraints as the design reads them
write_sdc -mode [lindex $::env(MODES) 0] $stage_dir/rbs_top.sdc

# Report the utilization as the plan counts it
# Cells without fill and decap, and macros, over the core area.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set summary [open $stage_dir/utilization.rpt w]
puts $summary [format "die_um\t%.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core_um\t%.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cells\t%d" $cells]
puts $summary [format "cell_area_um2\t%.0f" $cell_area]
puts $summary [format "macro_area_um2\t%.0f" $macro_area]
puts $summary [format "utilization_pct\t%.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts "final: [string map {\n {, } \t { }} [string trim [exec cat $stage_dir/utilization.rpt]]]"
puts "final: written to $stage_dir"
