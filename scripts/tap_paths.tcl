# TAP reset and collar paths of a stage

set corners slow
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/timing.tcl

foreach name {INPUT_DB SDC_DIR REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "tap_paths: $name is not set"
  }
}

# Read the stage's design with the scan shift and MBIST constraints
# Before the clock trees the clocks are ideal, and wires are estimated from placement or global routes.
read_db $::env(INPUT_DB)
set_wire_values
set trees [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
foreach mode {mbist scan_shift} {
  define_mode_scenes $mode
  read_sdc -mode $mode [file join $::env(SDC_DIR) $mode.sdc]
  if {$trees} {
    set_mode $mode
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
}
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Return the worst path of a search as {slack arrival required endpoint}, or fail when there is none
proc worst_path {label args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "tap_paths: no timed path for $label"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_property $path arrival] [get_property $path required] \
    [get_full_name [get_property $path endpoint]]]
}

# Report trst_n to the TAP's flops in scan_shift and the collars into the TAP in mbist
# The first is a recovery check under half a core period, the second a bound of one core period.
set report [open $::env(REPORT) w]
puts $report "Design: $::env(INPUT_DB), [expr {$trees ? "propagated clocks" : "ideal clocks"}],\
  [expr {[grt::have_routes] ? "global routes" : "placement wires"}], slow corner"
set searches [list \
  "trst_n to the TAP's flops" scan_shift_slow [list -from [get_ports trst_n] -to [get_pins -hierarchical u_tap.*/RESET_B]] \
  "collars into the TAP" mbist_slow [list -from [get_cells -hierarchical u_collar_*] -to [get_cells -hierarchical u_tap.*]]]
foreach {label scene search} $searches {
  lassign [worst_path $label -scenes $scene {*}$search] slack arrival required endpoint
  set line [format "%-26s %-16s arrival %6.3f ns, required %6.3f ns, slack %6.3f ns at %s" $label $scene $arrival \
    $required $slack $endpoint]
  puts "tap_paths: $line"
  puts $report $line
  with_output_to_variable paths {report_checks -scenes $scene {*}$search -path_delay max \
    -fields {slew cap fanout} -digits 3}
  puts $report $paths
}
close $report
