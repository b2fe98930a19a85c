# Clock report of a layout

set report_path $::env(REPORT)
set clock_names {clk_core clk_cfg tck}
set utilization_target 56.0
set utilization_tolerance 3.0
set passed 0
set failed 0

# Record one judged item
proc judge {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "clock: $text: pass"
  } else {
    incr failed
    puts "clock: $text: FAIL"
  }
}

# Read the timing views of every corner, then the physical views
# The SRAMs' fast view is characterized at -55 C and the cells' at -40 C; both stand for the fast corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set corners {slow typical fast}
define_corners {*}$corners
foreach {corner cell_view macro_view} {
  slow slow_1p08V_125C slow_1p08V_125C
  typical typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macro_view.lib
  }
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}

# Read the layout and the functional constraints
puts "clock: reading $::env(INPUT_DEF)"
read_def $::env(INPUT_DEF)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set design_top [$block getName]
set_propagated_clock [all_clocks]

# Leave out the derates for on-chip variation, so that the figures are the tree's own
unset_timing_derate

# Take parasitics from SPEF, the routed wires or the placement, in that order
set routed 0
foreach net [lrange [$block getNets] 0 199] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner [file join $::env(PARASITICS) $corner.spef]
  }
  set parasitics "read from $::env(PARASITICS)/CORNER.spef"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
  set parasitics "extracted from the routed wires with [file tail $::env(EXTRACTION_RULES)], one set for all corners"
} else {
  source $::env(WIRE_VALUES)
  estimate_parasitics -placement
  set parasitics "estimated from the placement with [file tail $::env(WIRE_VALUES)] (no routed wires in the layout)"
}
puts "clock: parasitics $parasitics"

# Return the late arrival of a clock edge at a register clock pin, in ns, or an empty string
# The pin rises on the active edge of every register of the kit, whichever source edge starts it.
proc edge_arrival {pin clock_name source_edge corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) (\S)\) r (\S+):(\S+)} $line -> name edge early late] && $name eq $clock_name
        && $edge eq $source_edge && [string is double -strict $late]} {
      return $late
    }
  }
  return ""
}

# Give the least, mean and greatest of a list, or dashes for an empty one
proc spread {values} {
  if {[llength $values] == 0} {
    return [list - - -]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [format %.3f $low] [format %.3f $mean] [format %.3f $high]]
}

# Measure the insertion delay at every register and macro clock pin of each clock
set macro_names $sram_masters
set latency [dict create]
set lines {}
set macro_lines {}
foreach clock_name $clock_names {
  set clock [get_clocks $clock_name]
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    lappend sinks $pin ^ 0.0
  }
  foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    lappend sinks $pin v $fall_time
  }
  set reached 1
  foreach corner $corners {
    set registers {}
    set macros {}
    set held 0
    set missing 0
    foreach {pin edge edge_time} $sinks {
      set arrival [edge_arrival $pin $clock_name $edge $corner]
      if {$arrival eq ""} {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          incr held
        } else {
          incr missing
        }
        continue
      }
      set delay [expr {$arrival - $edge_time}]
      dict set latency $corner [get_full_name $pin] $delay
      if {[[[$pin instance] cell] name] in $macro_names} {
        lappend macros $delay
      } else {
        lappend registers $delay
      }
    }
    lassign [spread $registers] low mean high
    if {$low eq "-"} {
      set skew -
    } else {
      set skew [format %.3f [expr {$high - $low}]]
    }
    puts "clock: $clock_name at $corner, [llength $registers] registers, insertion $low to $high ns, skew $skew ns"
    lappend lines [format "%-9s %-8s %9d %8s %8s %8s %8s %6d %8d" $clock_name $corner [llength $registers] $low $mean $high \
      $skew $held $missing]
    if {[llength $macros] > 0} {
      lassign [spread $macros] low mean high
      lappend macro_lines [format "%-9s %-8s %9d %8s %8s %8s" $clock_name $corner [llength $macros] $low $mean $high]
    }
    if {[llength $registers] == 0 || $missing > 0} {
      set reached 0
    }
  }
  judge $reached "$clock_name reaches its registers"
}

# Find the configuration transfer registers by the paths between rbs_cfg and rbs_cfg_bridge
# Requests leave u_cfg on clk_cfg for u_bridge on clk_core, and answers return the other way.
proc clock_pin_of {pin} {
  set instance [$pin instance]
  foreach candidate [get_pins -of_objects $instance] {
    if {[get_property $candidate is_register_clock]} {
      return [get_full_name $candidate]
    }
  }
  return ""
}
set transfer_lines {}
foreach {direction from_clock to_clock from_unit to_unit} {
  requests clk_cfg clk_core u_cfg u_bridge
  answers clk_core clk_cfg u_bridge u_cfg
} {
  set pairs [dict create]
  foreach path_end [find_timing_paths -from [get_clocks $from_clock] -to [get_clocks $to_clock] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set launch [clock_pin_of [get_property $path_end startpoint]]
    set capture [clock_pin_of [get_property $path_end endpoint]]
    if {[string match "$from_unit.*" $launch] && [string match "$to_unit.*" $capture]} {
      dict set pairs "$launch $capture" 1
    }
  }
  set launches [lsort -unique [lmap pair [dict keys $pairs] {lindex $pair 0}]]
  set captures [lsort -unique [lmap pair [dict keys $pairs] {lindex $pair 1}]]
  foreach corner $corners {
    set skews {}
    foreach pair [dict keys $pairs] {
      lassign $pair launch capture
      if {[dict exists $latency $corner $launch] && [dict exists $latency $corner $capture]} {
        lappend skews [expr {[dict get $latency $corner $capture] - [dict get $latency $corner $launch]}]
      }
    }
    lassign [spread $skews] low mean high
    lappend transfer_lines [format "%-9s %-9s %-9s %-8s %6d %7d %8d %8s %8s %8s" $direction $from_clock $to_clock $corner \
      [llength $skews] [llength $launches] [llength $captures] $low $mean $high]
    puts "clock: $direction from $from_clock to $to_clock at $corner, [llength $skews] register pairs, skew $low to $high ns"
  }
  judge [expr {[dict size $pairs] > 0}] "configuration $direction found between $from_unit and $to_unit"
}

# Measure each SRAM's clock branch against the registers that capture its read data
# A capture register is one whose D or SCD pin sits on a net driven by a macro output, with no cell between.
set sram_cells {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $sram_masters} {
    lappend sram_cells $cell
  }
}
set sram_lines {}
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_cells] {
  set name [get_full_name $cell]
  set sram_pins {}
  set captures [dict create]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} {
      lappend sram_pins [get_full_name $pin]
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] eq "input" && [get_property $load lib_pin_name] in {D SCD}} {
          set clock_pin [clock_pin_of $load]
          if {$clock_pin ne ""} {
            dict set captures $clock_pin 1
          }
        }
      }
    }
  }

  foreach corner $corners {
    set branch {}
    foreach pin $sram_pins {
      if {[dict exists $latency $corner $pin]} {
        lappend branch [dict get $latency $corner $pin]
      }
    }
    set capture {}
    foreach pin [dict keys $captures] {
      if {[dict exists $latency $corner $pin]} {
        lappend capture [dict get $latency $corner $pin]
      }
    }
    set branch_mean [lindex [spread $branch] 1]
    lassign [spread $capture] capture_low capture_mean capture_high
    if {$branch_mean eq "-" || $capture_mean eq "-"} {
      set lead -
    } else {
      set lead [format %.3f [expr {$capture_mean - $branch_mean}]]
    }
    lappend sram_lines [format "%-18s %-8s %5d %8s %9d %8s %8s %8s %8s" $name $corner [llength $branch] $branch_mean \
      [llength $capture] $capture_low $capture_mean $capture_high $lead]
    puts "clock: $name at $corner, branch $branch_mean ns at [llength $branch] pins,\
      [llength $capture] read data registers at $capture_mean ns mean, lead $lead ns"
  }
}

judge [expr {[llength $sram_cells] == 13}] "[llength $sram_cells] of 13 SRAM clock branches measured"

# Measure the utilization as the floorplan counts it, from cells without fill and decap and from macros
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_ok [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
judge $utilization_ok [format "utilization %.1f%% against %.0f%% +- %.0f points" $utilization $utilization_target \
  $utilization_tolerance]

# Write the report
set report [open $report_path w]
puts $report "Clock report of $design_top"
puts $report ""
puts $report "Layout: $::env(INPUT_DEF)"
puts $report "Constraints: $::env(SDC)"
puts $report "Parasitics: $parasitics"
puts $report "Times are late arrivals of the active edge at the clock pins, in ns, without the derates for on-chip variation."
puts $report ""
puts $report "Insertion delay at the register clock pins"
puts $report "Skew is the greatest insertion delay less the least. Held pins have a clock that the mode holds still, and"
puts $report "untimed pins one that no clock edge reaches."
puts $report [format "%-9s %-8s %9s %8s %8s %8s %8s %6s %8s" Clock Corner Registers Min Mean Max Skew Held Untimed]
foreach line $lines {
  puts $report $line
}
puts $report ""
puts $report "Insertion delay at the SRAM clock pins"
puts $report [format "%-9s %-8s %9s %8s %8s %8s" Clock Corner Pins Min Mean Max]
foreach line $macro_lines {
  puts $report $line
}
puts $report ""
puts $report "Skew at the configuration transfer registers (capture clock arrival less launch clock arrival)"
puts $report [format "%-9s %-9s %-9s %-8s %6s %7s %8s %8s %8s %8s" Transfer From To Corner Pairs Launch Capture Min Mean Max]
foreach line $transfer_lines {
  puts $report $line
}
puts $report ""
puts $report "Clock branch of each SRAM and its lead on the registers that capture its read data"
puts $report "Latency is the mean insertion delay at the macro's timed clock pins. Read data registers have their D or SCD"
puts $report "pin on a macro output net. Lead is their mean insertion delay less the latency. A dash marks a figure without"
puts $report "a timed pin to count from."
puts $report [format "%-18s %-8s %5s %8s %9s %8s %8s %8s %8s" SRAM Corner Pins Latency Registers Min Mean Max Lead]
foreach line $sram_lines {
  puts $report $line
}
puts $report ""
puts $report "Utilization"
puts $report [format "Core area %.0f um2, standard cells %.0f um2, macros %.0f um2" $core_area $cell_area $macro_area]
puts $report [format "Utilization %.1f%%, target %.0f%% +- %.0f points: %s" $utilization $utilization_target \
  $utilization_tolerance [expr {$utilization_ok ? "pass" : "FAIL"}]]
close $report
puts "clock: report written to $report_path"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
