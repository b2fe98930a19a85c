# Placement of rbs_top

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
set stage_dir $::env(STAGE_DIR)

# Read the floorplan
read_db $::env(INPUT_DB)
set_wire_values
read_sdc $::env(SDC)

# Put each macro's read registers in rows along its pin edge
# Every SRAM output goes straight into a register of its wrapper, and the clock to output leaves about
# 1.4 ns of the period, so these registers must sit at the pins and not where their readers pull them.
# They stay fixed through the first global placement and are legalized with the rest.
proc place_read_registers {macro} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {int(3.78 * $dbu)}]
  set halo [expr {int(10.0 * $dbu)}]
  set core_y [[$block getCoreArea] yMin]
  set box [$macro getBBox]
  set pins_north [expr {[$macro getOrient] eq "MX"}]

  # Find the register that each output pin feeds
  set registers {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] eq $::scan_flop_master} {
        lappend registers [list [[$iterm getBBox] xMin] [$load getInst]]
      }
    }
  }
  set registers [lsort -integer -index 0 $registers]

  # Deal them over as many rows as their widths need, in pin order
  set width 0
  foreach entry $registers {
    incr width [[[lindex $entry 1] getMaster] getWidth]
  }
  set rows [expr {int(ceil(double($width) / [$box dx]))}]
  if {$pins_north} {
    set first_row [expr {$core_y + int(ceil(double([$box yMax] + $halo - $core_y) / $row_height)) * $row_height}]
  } else {
    set first_row [expr {$core_y + int(floor(double([$box yMin] - $halo - $core_y) / $row_height)) * $row_height - $row_height}]
  }
  set next_free [lrepeat $rows [$box xMin]]
  set index 0
  foreach entry $registers {
    lassign $entry pin_x inst
    set row [expr {$index % $rows}]
    set x [expr {max($pin_x, [lindex $next_free $row])}]
    set y [expr {$pins_north ? $first_row + $row * $row_height : $first_row - $row * $row_height}]
    $inst setLocation $x $y
    $inst setOrient [expr {($y - $core_y) / $row_height % 2 == 0 ? "R0" : "MX"}]
    $inst setPlacementStatus FIRM
    lset next_free $row [expr {$x + [[$inst getMaster] getWidth]}]
    incr index
  }
  puts "place: [llength $registers] read registers of [$macro getName] in $rows rows"
  return [lmap entry $registers {lindex $entry 1}]
}

set read_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend read_registers {*}[place_read_registers $inst]
  }
}

# Place the cells a first time
# The free area is about three times the cells, so the logic is packed to 60% for short wires rather
# than spread over the whole core.
set density 0.60
global_placement -timing_driven -density $density
foreach inst $read_registers {
  $inst setPlacementStatus PLACED
}
puts "place: first global placement done"

# Stitch the scan chains by location
# The lockup latches start on their launching flops and are legalized with the rest. A second global
# placement is left out, because one without timing weights undoes what the first gained.
scan_stitch_chains $stage_dir/scan_chains.rpt $::env(SCAN_READ_FREE_ENDS)
global_connect

# Place the spare cell islands of the derivative
set spare_islands [expr {[info exists ::env(SPARE_ISLANDS)] && $::env(SPARE_ISLANDS)}]
if {$spare_islands} {
  source [file dirname [info script]]/islands.tcl
}

# Plan the TAP's test-mode reset as a buffered trunk
if {[info exists ::env(TAP_RESET_TRUNK)] && $::env(TAP_RESET_TRUNK)} {
  source [file dirname [info script]]/tap_reset.tcl
}

# Buffer long and heavy nets
# The scan enable port is held at 0 by case analysis in the functional mode, so it is buffered only
# when ports under case analysis are included.
estimate_parasitics -placement
repair_design -case_ports
global_connect

# Legalize
detailed_placement
check_placement
puts "place: legal"
if {$spare_islands} {
  check_island_distance "legalized placement"
}

# Time the placed design at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_design_area

# Write the placed design
check_spare_flops placement
write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog $stage_dir/place.v
puts "place: written to $stage_dir"
