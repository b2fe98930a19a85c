# Checks of a placed layout

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set faults {}

# Read the layout
read_db $::env(INPUT_DB)
set_wire_values
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints, noting every object query that finds nothing
# A query with -quiet may come back empty on purpose.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::watched_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::watched_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::faults "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach query $queries {
  rename ::$query {}
  rename ::watched_$query ::$query
}
puts "check: constraints read"

# Find endpoints that no constraint times
# The timer also lists endpoints that the mode leaves idle or times otherwise, and these pass: a pin that
# a delay limit times, a scan data pin while the mode holds scan enable at 0, any data pin of a register whose
# clock the mode holds still, and a pin or port that only such a register drives, as a lockup latch or a scan
# output behind a collar's observation flop is.
proc clock_held {instance} {
  set clock_pin [get_pins -quiet $instance/CLK]
  return [expr {[llength $clock_pin] > 0 && [sta::pin_sim_logic_value $clock_pin] in {0 1}}]
}

proc idle_in_mode {pin_name} {
  if {![string match */* $pin_name]} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $pin_name]] -filter "direction == output"]
    return [expr {[llength $drivers] == 1 && [clock_held [file dirname [get_full_name $drivers]]]}]
  }
  set pin [get_pins $pin_name]
  if {[llength [find_timing_paths -to $pin -path_delay max]] > 0} {
    return 1
  }
  set instance [file dirname $pin_name]
  if {[file tail $pin_name] eq "SCD" && [sta::pin_sim_logic_value [get_pins $instance/SCE]] eq "0"} {
    return 1
  }
  if {[clock_held $instance]} {
    return 1
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return 0
  }
  return [clock_held [file dirname [get_full_name $drivers]]]
}
check_setup -verbose -unconstrained_endpoints > $stage_dir/unconstrained.rpt
set unconstrained_report [open $stage_dir/unconstrained.rpt]
set idle 0
foreach line [split [read $unconstrained_report] \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> pin]} {
    continue
  }
  if {[idle_in_mode $pin]} {
    incr idle
  } else {
    lappend faults "unconstrained endpoint: $pin"
  }
}
close $unconstrained_report
puts "check: endpoints checked, $idle listed by the timer are idle or timed by a delay limit in this mode"

# Check each macro: fixed, R0 or MX, on the grid, inside the core, apart from the others by its halo
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set halo [expr {int(10.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro $name lies off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + $halo && [$other_box xMin] < [$box xMax] + $halo
        && [$box yMin] < [$other_box yMax] + $halo && [$other_box yMin] < [$box yMax] + $halo} {
      lappend faults "macro $name comes within the halo of [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros checked"

# Check that every supply pin is on a supply net and that each grid is whole
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
      if {$loose <= 20} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$loose > 20} {
  lappend faults "[expr {$loose - 20}] more supply pins are not on a supply net"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $stage_dir/grid_$net_name.rpt} message]} {
    lappend faults "supply $net_name is not whole: $message"
  }
}
puts "check: supplies checked"

# Check that the placement is legal
if {[catch {check_placement -report_file_name $stage_dir/placement.rpt} message]} {
  lappend faults "placement is not legal: $message"
}

# Report and fail on any fault
set report [open $stage_dir/check.rpt w]
foreach fault $faults {
  puts $report $fault
}
close $report
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "check: $fault"
  }
  error "check: [llength $faults] faults, listed in $stage_dir/check.rpt"
}
puts "check: placed layout passes"
