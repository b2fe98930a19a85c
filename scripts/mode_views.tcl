# Constraints, delays and clock port skew of rbs_top

set corners {slow fast typical}
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/timing.tcl
set stage_dir $::env(STAGE_DIR)
set final_dir $::env(FINAL_DIR)
set modes $::env(MODES)

# Read the final design, its constraints and parasitics as the final stage does
# The port budgets name the register nearest the mean clock arrival, which the constraints pick as they are read, so
# the order of the final stage keeps the same registers.
read_db $final_dir/rbs_top.odb
set_wire_values
read_modes_with_trees $modes $::env(SDC_DIR)
read_scene_spefs $final_dir rbs_top

# Write each mode's constraints
# write_sdc gives every value as the database holds it, so the files source nothing.
foreach mode $modes {
  set sdc_file $stage_dir/rbs_top_$mode.sdc
  write_sdc -mode $mode -digits 4 $sdc_file.body
  set body [open $sdc_file.body]
  set text [read $body]
  close $body
  file delete $sdc_file.body
  if {[regexp -line {^\s*source\s} $text]} {
    error "views: the written constraints of $mode source another file"
  }
  set sdc [open $sdc_file w]
  puts $sdc "# Constraints of rbs_top in mode $mode"
  puts $sdc "# Written by the layout tool from the final database, after the clock trees, with every value resolved."
  puts $sdc "# Port delays refer to the clock arrival at the named register, and the clocks are propagated."
  puts -nonewline $sdc $text
  close $sdc
  puts "views: wrote $sdc_file"
}

# Write the delays of the netlist runs at the slow and fast corners
# Arcs that timing leaves out, the resets' among them, are computed too, so that none switches in zero time.
foreach mode {scan_shift mbist} {
  foreach corner {slow fast} {
    write_sdf -scene ${mode}_$corner -digits 4 -compute_unused_arcs $stage_dir/rbs_top_${mode}_$corner.sdf
    puts "views: wrote $stage_dir/rbs_top_${mode}_$corner.sdf"
  }
}

# Return the worst slack of the paths from one clock to another, in ns, over the scenes of a mode
proc crossing_slack {from to mode delay} {
  set worst ""
  foreach corner $::corners {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -scenes ${mode}_$corner -group_path_count 1] {
      set slack [expr {[$path slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "views: no $delay path from $from to $to in $mode"
  }
  return $worst
}

# Report the skew between the clk_core and clk_cfg pins that the crossing paths allow
# A later clk_cfg edge takes from the setup slack into clk_core and from the hold slack into clk_cfg, and an
# earlier one from the other two.
set report [open $stage_dir/rbs_top_clock_skew.txt w]
puts $report "Skew between the clock pins of rbs_top"
puts $report "Written by scripts/mode_views.tcl from the final database and its parasitics at slow, fast and typical.\n"
puts $report [format "%-14s %-30s %s" Mode Crossing "Worst slack (ns)"]
set allowed [dict create]
foreach mode $modes {
  set_mode $mode
  if {[llength [get_clocks -quiet clk_cfg]] == 0} {
    continue
  }
  set cfg_to_core_setup [crossing_slack clk_cfg clk_core $mode max]
  set cfg_to_core_hold [crossing_slack clk_cfg clk_core $mode min]
  set core_to_cfg_setup [crossing_slack clk_core clk_cfg $mode max]
  set core_to_cfg_hold [crossing_slack clk_core clk_cfg $mode min]
  foreach {label slack} [list "clk_cfg to clk_core, setup" $cfg_to_core_setup "clk_cfg to clk_core, hold" $cfg_to_core_hold \
                           "clk_core to clk_cfg, setup" $core_to_cfg_setup "clk_core to clk_cfg, hold" $core_to_cfg_hold] {
    puts $report [format "%-14s %-30s %+.3f" $mode $label $slack]
  }
  dict set allowed $mode late [expr {min($cfg_to_core_setup, $core_to_cfg_hold)}]
  dict set allowed $mode early [expr {min($core_to_cfg_setup, $cfg_to_core_hold)}]
}
puts $report ""
puts $report [format "%-14s %-30s %s" Mode "clk_cfg later by up to" "clk_cfg earlier by up to"]
dict for {mode limits} $allowed {
  puts $report [format "%-14s %-30s %s" $mode "[format %.3f [dict get $limits late]] ns" \
                  "[format %.3f [dict get $limits early]] ns"]
  puts "views: $mode allows clk_cfg [format %.3f [dict get $limits late]] ns later and\
    [format %.3f [dict get $limits early]] ns earlier than clk_core at the pins"
}
puts $report ""
puts $report "The skew is measured at the block's pins, and each figure uses the whole slack of its crossing."
close $report
puts "views: wrote $stage_dir/rbs_top_clock_skew.txt"
