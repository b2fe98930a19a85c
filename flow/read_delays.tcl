# SRAM read registers clocked later

# Tell whether an instance is a buffer or an inverter
proc is_repeater {inst} {
  return [string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]
}

# Return the worst setup slack at the slow corner of the paths that start or end at the given pins, in ns
proc worst_slack {direction pins} {
  set paths [find_timing_paths -$direction $pins -path_delay max -scenes func_slow -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Return the registers behind a macro's outputs, as a dictionary from the clock gate of each to its registers
proc read_gates {macro} {
  set gates [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set register [$sink getInst]
      if {$register eq $macro || [$register findITerm CLK] eq "NULL"} {
        continue
      }
      set net [[$register findITerm CLK] getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
          dict lappend gates $driver [$register getName]
          break
        }
        if {![is_repeater $driver]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return $gates
}

# Clock the read registers later where a macro's read path is short of its margin
# The SRAM clock stays about 0.8 ns ahead of its neighbours for the hold at its inputs, and delay cells ahead of
# the wrapper's read clock gates move its read registers instead. Each gate clocks only the registers that take
# the macro's outputs, and those start paths with a nanosecond or more to spare. A gate is delayed no further
# than the paths from its registers allow, keeping twice the margin there. At 120 MHz every read path has over
# 1 ns and nothing is added. Each delay cell is put in between before_edit and after_edit, which bring the
# parasitics up to date.
proc delay_read_registers {macros report_path {before_edit {}} {after_edit {estimate_parasitics -placement}}} {
  set read_margin 0.15
  set added 0
  set report [open $report_path w]
  foreach macro $macros {
    dict for {gate registers} [read_gates $macro] {
      set gate_name [$gate getName]
      set data_pins [lmap register $registers {sta::find_pin $register/D}]
      set clock_pins [lmap register $registers {sta::find_pin $register/CLK}]
      set before [worst_slack to $data_pins]
      set delays 0
      while {1} {
        set slack [worst_slack to $data_pins]
        set onward [worst_slack from $clock_pins]
        if {$slack eq "" || $onward eq ""} {
          error "cts: no timed read path at $gate_name"
        }
        if {$slack >= $read_margin || $onward < 3 * $read_margin - $slack || $delays >= 8} {
          break
        }
        set master [expr {$read_margin - $slack > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
        uplevel #0 $before_edit
        insert_buffer -load_pins [list $gate_name/CLK] -buffer_cell $master -buffer_name ${gate_name}_delay \
          -net_name ${gate_name}_delayed
        uplevel #0 $after_edit
        incr delays
        incr added
      }
      set line [format "%-30s %2d registers, read slack %.3f ns before and %.3f ns after %d delay cells, onward %.3f ns" \
        $gate_name [llength $registers] $before $slack $delays $onward]
      puts $report $line
      puts "cts: $line"
    }
  }
  close $report
  return $added
}
