# Timing modes, scenes and reports

# Give a mode a scene at each corner, named MODE_CORNER
proc define_mode_scenes {mode} {
  set_mode $mode
  foreach corner $::corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libraries $corner]
  }
}

# Read the constraints of each mode against the built trees
# The modes are those of sign-off, each from its own file, so that repairs see every check that sign-off times: the
# shift paths in scan_shift, the collars in mbist. Port budgets then count from the register nearest the mean clock
# arrival over the scenes defined so far. Each mode's scenes are therefore defined just before its constraints are
# read, and the modes that hold test_mode at 0 must come first: a collar's observation flop, whose clock runs only in
# test mode, could otherwise become the reference of func or mbist and give their ports no clock latency at all.
# A mode's constraints are read so only once with the trees in a session, since an input delay that names a
# register can't be replaced.
proc read_modes_with_trees {modes sdc_dir} {
  set ::clock_tree_built 1
  foreach mode $modes {
    if {"${mode}_[lindex $::corners 0]" ni [scene_names]} {
      define_mode_scenes $mode
    }
    read_sdc -mode $mode [file join $sdc_dir $mode.sdc]
    set_mode $mode
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  set_mode [lindex $modes 0]
}

# Lift the case analysis of held input ports in every mode, and return it as {mode {port value ...} ...}
# Every mode holds scan_en and test_mode constant, and repairs and limit reports pass over the nets of held ports,
# which sign-off still holds to Liberty's limits. Lifted for a repair, the values go back by restore_held_ports.
proc lift_held_ports {} {
  set held [dict create]
  foreach mode [lsort -unique [lmap scene [sta::scenes] {sta::scene_mode_name $scene}]] {
    set_mode $mode
    foreach port [all_inputs] {
      set value [sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]]
      if {$value in {0 1}} {
        dict lappend held $mode [get_full_name $port] $value
      }
    }
    if {[dict exists $held $mode]} {
      unset_case_analysis [get_ports [dict keys [dict get $held $mode]]]
    }
  }
  return $held
}

# Set the case analysis that lift_held_ports lifted
proc restore_held_ports {held} {
  dict for {mode values} $held {
    set_mode $mode
    dict for {port value} $values {
      set_case_analysis $value [get_ports $port]
    }
  }
}

# Return the names of the scenes
proc scene_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# Return the late arrival of the rising clock edge at a pin, given by its full name, in ns
# The scene is the first one unless named.
proc clock_arrival {pin_name {scene ""}} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  if {$scene eq ""} {
    set scene [lindex [scene_names] 0]
  }
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

# Return the mean clock arrival over a list of pins, in ns
proc mean_arrival {pins {scene ""}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

# Return the worst setup slack over all scenes, in ns
proc worst_setup_slack {} {
  set worst ""
  foreach scene [sta::scenes] {
    set slack [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Report setup and hold in each scene, with the worst paths and the limits in files
# Each scene gives one line of name=value pairs in ns, which the run table takes up.
proc report_scene_timing {stage_dir label} {
  set summary [open $stage_dir/${label}_timing.rpt w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set line [format "scene=%s setup_wns=%.3f setup_tns=%.3f hold_wns=%.3f hold_tns=%.3f" $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    puts $summary $line
    puts "$label: $line"
    report_checks -path_delay max -scenes $name -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $stage_dir/${label}_setup_$name.rpt
    report_checks -path_delay min -scenes $name -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $stage_dir/${label}_hold_$name.rpt
    report_checks -path_delay max -scenes $name -group_path_count 100 -format end -digits 3 \
      > $stage_dir/${label}_setup_ends_$name.rpt
    report_checks -path_delay min -scenes $name -group_path_count 100 -format end -digits 3 \
      > $stage_dir/${label}_hold_ends_$name.rpt
  }
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/${label}_limits.rpt
  puts [format "%s: %d slew, %d capacitance and %d fanout violations" $label [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Extract the parasitics and write one SPEF for each corner, as DIR/NAME_CORNER.spef
# The kit's rules are nominal. The slow corner takes capacitance 12% higher and the fast one 12% lower, the spread
# of the kit's other rule sets, as sign-off does.
proc write_corner_spefs {dir name} {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  extract_parasitics -ext_model_file $rules
  write_spef $dir/${name}_nominal.spef
  set spef_file [open $dir/${name}_nominal.spef]
  set nominal [read $spef_file]
  close $spef_file
  file delete $dir/${name}_nominal.spef
  set unit_at [string first "*C_UNIT 1 PF" $nominal]
  if {$unit_at < 0} {
    error "write_corner_spefs: the extracted SPEF gives no capacitance unit of 1 PF"
  }
  foreach corner $::corners {
    set scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
    set spef_file [open $dir/${name}_$corner.spef w]
    puts -nonewline $spef_file [string replace $nominal $unit_at [expr {$unit_at + 11}] "*C_UNIT $scale PF"]
    close $spef_file
  }
}

# Read each scene's SPEF, DIR/NAME_CORNER.spef by the scene's corner
proc read_scene_spefs {dir name} {
  foreach scene [scene_names] {
    read_spef -corner $scene $dir/${name}_[lindex [split $scene _] end].spef
  }
}
