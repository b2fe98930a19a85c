# Clock trees of rbs_top

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/read_delays.tcl
set stage_dir $::env(STAGE_DIR)

# Read the placed design with the functional constraints at both corners
read_db $::env(INPUT_DB)
set_wire_values
define_mode_scenes func
read_sdc -mode func $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the output pin of a repeater
proc repeater_output {inst} {
  return [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
}

# Collect the repeaters below a net and the pins that they lead to, with the number of inversions on the way
proc repeater_tree {net {inverted 0} {depth 0}} {
  set tree [dict create repeaters {} sinks {} depth $depth]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      dict lappend tree sinks [list $iterm $inverted]
      continue
    }
    set out_net [[repeater_output $inst] getNet]
    if {$out_net eq "NULL" || [$out_net getBTermCount] > 0} {
      return {}
    }
    set below [repeater_tree $out_net [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}] [expr {$depth + 1}]]
    if {$below eq {}} {
      return {}
    }
    dict lappend tree repeaters $inst {*}[dict get $below repeaters]
    dict lappend tree sinks {*}[dict get $below sinks]
    dict set tree depth [expr {max([dict get $tree depth], [dict get $below depth])}]
  }
  return $tree
}

# Take out the repeaters below a net, leaving its sinks on the net or behind one inverter
proc flatten_repeater_tree {net tree} {
  set block [ord::get_db_block]
  foreach inst [dict get $tree repeaters] {
    set out_net [[repeater_output $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
  set inverted_net ""
  foreach sink [dict get $tree sinks] {
    lassign $sink iterm inverted
    if {!$inverted} {
      $iterm connect $net
      continue
    }
    if {$inverted_net eq ""} {
      set inverted_net [odb::dbNet_create $block "[$net getName]_inverted"]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] "[$net getName]_inverter"]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted_net
      set box [[$iterm getInst] getBBox]
      $inverter setLocation [$box xMin] [$box yMin]
      $inverter setPlacementStatus PLACED
    }
    $iterm connect $inverted_net
  }
}

# Rebuild the repeater trees that placement left as long chains
# Placement left the tie net of the reset pins behind 985 repeaters 26 deep, and the scan enable behind 1,328
# repeaters 29 deep. A tree deeper than twice the levels that its fanout needs is taken out and built again by the
# repair below, which gives a tie net tie cells of its own.
set rebuilt 0
set drivers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    lappend drivers [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[is_repeater $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend drivers [$iterm getNet]
    }
  }
}
foreach net $drivers {
  set tree [repeater_tree $net]
  if {$tree eq {} || [llength [dict get $tree repeaters]] == 0} {
    continue
  }
  set sinks [llength [dict get $tree sinks]]
  set levels [expr {int(ceil(log(max($sinks, 2)) / log(8)))}]
  if {$sinks < 100 || [dict get $tree depth] <= 2 * $levels + 2} {
    continue
  }

  # Leave a tree alone that holds a planned stage, such as the TAP's reset trunk
  if {[llength [lsearch -all -inline -not [lmap inst [dict get $tree repeaters] {$inst isDoNotTouch}] 0]] > 0} {
    puts [format "cts: keep %s, %d sinks behind %d repeaters %d deep with kept stages" [$net getName] $sinks \
      [llength [dict get $tree repeaters]] [dict get $tree depth]]
    continue
  }
  puts [format "cts: rebuild %s, %d sinks behind %d repeaters %d deep" [$net getName] $sinks \
    [llength [dict get $tree repeaters]] [dict get $tree depth]]
  flatten_repeater_tree $net $tree
  incr rebuilt
}
puts "cts: $rebuilt repeater trees rebuilt"

# Repair slew, load and fanout, on the nets of held ports too
# A fifth of each limit is kept in hand for the routes to come.
set held [lift_held_ports]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
restore_held_ports $held
detailed_placement

# Buffer the ports
# Every port that switches meets a buffer of its own, so that the design that instantiates the block sees one
# load and one driver at each pin. Clock ports and the inputs that every mode holds constant are left out.
buffer_ports -inputs -outputs
detailed_placement

# Keep the port buffers through the repairs
# Timing repair may otherwise take a port buffer out again, as it did on s_upd_tvalid. The nets between the pins
# and their buffers are left alone from here on.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] == 0} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![is_repeater [$iterm getInst]] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      set buffered 0
    }
  }
  if {$buffered} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "cts: $kept port nets kept"

# Take the SRAM clock pins off clk_core
# They go back on the tree once it is built, a few levels above their neighbouring registers, so that they are
# clocked about 0.8 ns early at the slow corner. The SRAM inputs need 0.9 to 1.07 ns of hold there.
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}
puts "cts: clock pins of [dict size $macro_clock_pins] SRAMs taken off the tree"

# Build the trees
# The kit's fanout limit of 8 holds on clock nets too, so no cluster may have more sinks.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
estimate_parasitics -placement

# Return the registers that an instance's signal pins share a net with
proc neighbour_registers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set master [$other_inst getMaster]
      if {$other_inst ne $inst && [$other_inst findITerm CLK] ne "NULL" && ![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} {
        dict set found $other_inst 1
      }
    }
  }
  return [dict keys $found]
}

# Return the clock nets above a register, lowest first, that no clock gate divides from the root
proc ungated_clock_nets {register} {
  set nets {}
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    lappend nets $net
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      set nets {}
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

# Hang each SRAM on the tree about 0.8 ns ahead of its registers
# A buf_8 at the clock pins drives them. Its input is tried on each clock net above the nearest neighbouring
# register, and the net whose arrival at the slow corner comes nearest 0.8 ns before the registers' mean is kept.
set sram_lead 0.8
set macro_report [open $stage_dir/sram_clocks.rpt w]
dict for {macro pins} $macro_clock_pins {
  set name [$macro getName]
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set registers [neighbour_registers $macro]
  set register_pins [lmap register $registers {string cat [$register getName] /CLK}]
  set target [expr {[mean_arrival $register_pins func_slow] - $sram_lead}]
  set nearest [lindex [lsort -integer -index 0 [lmap register $registers {
    lassign [$register getLocation] rx ry
    list [expr {abs($rx - $x) + abs($ry - $y)}] $register
  }]] 0 1]

  set clock_net [odb::dbNet_create $block "${name}_clock"]
  $clock_net setSigType CLOCK
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${name}_clock_buffer"]
  [$driver findITerm X] connect $clock_net
  foreach iterm $pins {
    $iterm connect $clock_net
  }
  set macro_box [$macro getBBox]
  set row_y [expr {$y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMax] + int(12.0 * $dbu) : [$macro_box yMin] - int(16.0 * $dbu)}]
  $driver setLocation $x $row_y
  $driver setPlacementStatus PLACED

  set best ""
  foreach net [ungated_clock_nets $nearest] {
    if {[$net getITermCount] > 8} {
      continue
    }
    [$driver findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival $name/[[[lindex $pins 0] getMTerm] getName] func_slow]
    [$driver findITerm A] disconnect
    if {$arrival eq ""} {
      continue
    }
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $arrival]
    }
  }
  if {$best eq ""} {
    error "cts: no clock net to hang $name on"
  }
  lassign $best miss net arrival
  [$driver findITerm A] connect $net
  set line [format "%-20s on %-32s arrival %.3f ns, registers %.3f ns, lead %.3f ns" $name [$net getName] \
    $arrival [expr {$target + $sram_lead}] [expr {$target + $sram_lead - $arrival}]]
  puts $macro_report $line
  puts "cts: $line"
}
close $macro_report
estimate_parasitics -placement

delay_read_registers [dict keys $macro_clock_pins] $stage_dir/sram_read_delays.rpt

# Delay clk_cfg to clk_core at the transfer registers
# The two clocks are timed as synchronous, so the small clk_cfg tree is held back by buffers at its root until its
# transfer registers meet the core side's mean arrival at the slow corner.
set transfer_core {}
set transfer_config {}
foreach path [find_timing_paths -from [get_clocks clk_cfg] -to [get_clocks clk_core] -path_delay max \
    -group_path_count 5000 -endpoint_path_count 1] {
  foreach {pin_name side} [list [get_full_name [get_property $path endpoint]] transfer_core \
      [get_full_name [get_property $path startpoint]] transfer_config] {
    set inst [$block findInst [file dirname $pin_name]]
    if {[string match */* $pin_name] && $inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      dict set $side [$inst getName]/CLK 1
    }
  }
}
set core_pins [dict keys $transfer_core]
set config_pins [dict keys $transfer_config]
puts "cts: [llength $core_pins] clk_core and [llength $config_pins] clk_cfg transfer registers"
set config_root [[$block findBTerm clk_cfg] getNet]
set delays 0
while {1} {
  set gap [expr {[mean_arrival $core_pins func_slow] - [mean_arrival $config_pins func_slow]}]
  puts [format "cts: clk_cfg transfer registers %.3f ns before clk_core's" $gap]
  if {$gap < 0.1 || $delays >= 20} {
    break
  }
  set master [expr {$gap > 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  insert_buffer -net [$config_root getName] -buffer_cell $master -buffer_name clk_cfg_delay -net_name clk_cfg_delayed
  estimate_parasitics -placement
  incr delays
}
puts "cts: $delays cells hold clk_cfg back"

# Give a buffer to every clock net that reaches registers straight from a port or a clock gate
# The tree builder may leave a clock of ten registers or fewer without a tree, which fails sign-off. An unused
# spare flip-flop (spare_*) has its clock on a tie net of its island, which is left alone.
set bare_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm GATE_N]
  }
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    dict set bare_clock_nets [$net getName] 1
  }
}
foreach net_name [dict keys $bare_clock_nets] {
  insert_buffer -net $net_name -buffer_cell sg13g2_buf_4 -buffer_name clock_leaf -net_name ${net_name}_leaf
}
puts "cts: [dict size $bare_clock_nets] clock nets without a tree given a buffer"

# Give the spare cell islands of release 2.0 clock leaves
if {[info exists ::env(ISLAND_LEAVES)] && $::env(ISLAND_LEAVES)} {
  source [file dirname [info script]]/island_leaves.tcl
}

# Time every mode at both corners against the built trees
read_modes_with_trees $::env(MODES) $::env(SDC_DIR)
estimate_parasitics -placement
report_scene_timing $stage_dir tree

# Repair slew, load, setup and hold in every scene
# Setup keeps 0.2 ns in hand for the wires of global routing, and hold 0.1 ns for the SRAM inputs.
repair_design
repair_timing -setup -setup_margin 0.2

# Take up the read registers again once the repair has cleared the paths that start there
if {[delay_read_registers [dict keys $macro_clock_pins] $stage_dir/sram_read_delays_repaired.rpt] > 0} {
  repair_timing -setup -setup_margin 0.2
}
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement
report_scene_timing $stage_dir cts
report_clock_skew > $stage_dir/skew.rpt
report_design_area

# Write the design with its trees
check_spare_flops "the clock trees"
write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
puts "cts: written to $stage_dir"
