# Reports and picture of a layout

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Read the layout and its constraints
read_physical_views
read_def $::env(INPUT_DEF)
set_wire_values
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Time the placed design at the slow corner
# Clocks stay ideal before the tree is built, and wires are estimated from the placement.
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $stage_dir/wns.rpt
report_tns -digits 3 >> $stage_dir/wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $stage_dir/worst_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $stage_dir/endpoints.rpt
report_design_area > $stage_dir/area.rpt
puts "report: [exec cat $stage_dir/wns.rpt]"

# Report the utilization as the plan counts it
# Cells without fill and decap, and macros, over the core area.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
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
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set summary [open $stage_dir/utilization.rpt w]
puts $summary [format "die_um\t%.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core_um\t%.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cell_area_um2\t%.0f" $cell_area]
puts $summary [format "macro_area_um2\t%.0f" $macro_area]
puts $summary [format "utilization_pct\t%.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts "report: [exec cat $stage_dir/utilization.rpt]"

# Draw the layout
# The first picture shows cells, macros and pins without wires; the second adds the supply grid.
save_image -width 2400 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
save_image -width 2400 \
  -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} \
  [file rootname $::env(IMAGE)]_grid.png
puts "report: pictures in $::env(IMAGE) and [file rootname $::env(IMAGE)]_grid.png"
