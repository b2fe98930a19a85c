# Clock leaves at the spare cell islands

set leaf_report_path $stage_dir/island_leaves.rpt
close [open $leaf_report_path w]

# Write a line to the log and to the report
proc leaf_note {text} {
  puts "leaves: $text"
  set report [open $::leaf_report_path a]
  puts $report $text
  close $report
}

# Set the rule of the spare cell map
# A leaf that a spare flop may take drives flop clock pins, has no clock gate between it and its root port and an
# even number of inversions, has at most 7 loads, and has a pin within 150 um of the island's centre.
set leaf_reach [expr {150.0 * $dbu}]
set leaf_load_limit 7
set fanout_limit 8
set leaf_roots {clk_core clk_cfg}
set leaf_skip ""
if {[info exists ::env(ISLAND_LEAVES_SKIP)]} {
  set leaf_skip $::env(ISLAND_LEAVES_SKIP)
}

# Collect the masters of the edge-triggered registers
set leaf_flop_masters [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set leaf_flop_masters [get_property $cell ref_name] 1
}

# Return the class of a master from its Liberty cell: buffer, inverter, gate, flop, macro or other
proc leaf_class {master} {
  global leaf_classes leaf_flop_masters
  set name [$master getName]
  if {![info exists leaf_classes($name)]} {
    set cell [sta::find_liberty_cell $name]
    if {[$master isBlock]} {
      set leaf_classes($name) macro
    } elseif {$cell eq "" || $cell eq "NULL"} {
      set leaf_classes($name) other
    } elseif {[get_property $cell is_buffer]} {
      set leaf_classes($name) buffer
    } elseif {[get_property $cell is_inverter]} {
      set leaf_classes($name) inverter
    } elseif {[get_property $cell is_clock_gate]} {
      set leaf_classes($name) gate
    } elseif {[dict exists $leaf_flop_masters $name]} {
      set leaf_classes($name) flop
    } else {
      set leaf_classes($name) other
    }
  }
  return $leaf_classes($name)
}

# Tell whether a pin is the clock pin of a flop, or, with any_clock, the clock pin of any cell
proc leaf_clock_pin {iterm {any_clock 0}} {
  global leaf_clock_pins
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {![info exists leaf_clock_pins($key)]} {
    set port ""
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "" && $cell ne "NULL"} {
      set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    }
    if {$port eq "" || $port eq "NULL"} {
      set leaf_clock_pins($key) {0 0}
    } else {
      set leaf_clock_pins($key) [list [get_property $port is_clock] [get_property $port is_register_clock]]
    }
  }
  lassign $leaf_clock_pins($key) clock register
  if {$any_clock} {
    return $clock
  }
  return [expr {$register && [leaf_class $master] eq "flop"}]
}

# Return the input pins on a net
proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the load count of a net, the block's output ports included
proc leaf_load_count {net} {
  set count [llength [leaf_loads $net]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count
    }
  }
  return $count
}

# Return the output pin of an instance that carries a signal, or nothing
proc leaf_output {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Return the centre of a pin in database units
proc leaf_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Return the Manhattan distance from a point to the nearest pin of a net, drivers, loads and ports alike
proc leaf_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [leaf_pin_point $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Return the ungated leaves of a clock's tree with an even number of inversions, as {net loads ...}
# The walk passes buffers and inverters, and clock gates by their clock pins, counting the gates that it passes.
proc ungated_leaves {root} {
  set start [[[ord::get_db_block] findBTerm $root] getNet]
  set reached [dict create $start {0 0}]
  set queue [list $start]
  set leaves {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lassign [dict get $reached $net] parity gates
    set flop_clock 0
    foreach iterm [leaf_loads $net] {
      set inst [$iterm getInst]
      set class [leaf_class [$inst getMaster]]
      if {[leaf_clock_pin $iterm]} {
        set flop_clock 1
      }
      if {$class ni {buffer inverter gate} || ($class eq "gate" && ![leaf_clock_pin $iterm 1])} {
        continue
      }
      set output [leaf_output $inst]
      if {$output eq "" || [dict exists $reached [$output getNet]]} {
        continue
      }
      dict set reached [$output getNet] [list [expr {$class eq "inverter" ? 1 - $parity : $parity}] \
        [expr {$class eq "gate" ? $gates + 1 : $gates}]]
      lappend queue [$output getNet]
    }
    if {$flop_clock && $parity == 0 && $gates == 0} {
      lappend leaves $net [leaf_load_count $net]
    }
  }
  return $leaves
}

# Return an island's allowed leaf and the nearest ungated leaf of a clock, as {allowed distance nearest distance}
# Kept nets, such as those between a port and its buffer, are not split, and neither is a leaf with a single flop
# clock pin, whose split would leave it driving no flop and take the leaf of the island that it serves.
proc island_leaf_state {root x y} {
  set allowed ""
  set allowed_distance ""
  set nearest ""
  set nearest_distance ""
  foreach {net loads} [ungated_leaves $root] {
    set distance [leaf_distance $net $x $y]
    if {$loads <= $::leaf_load_limit && $distance <= $::leaf_reach
        && ($allowed eq "" || $distance < $allowed_distance)} {
      set allowed $net
      set allowed_distance $distance
    }
    set flop_pins [llength [lsearch -all [lmap iterm [leaf_loads $net] {leaf_clock_pin $iterm}] 1]]
    if {![$net isDoNotTouch] && $flop_pins >= 2 && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  return [list $allowed $allowed_distance $nearest $nearest_distance]
}

# Split a leaf with a clock buffer at an island, and return the new leaf
# The buffer's input goes on the input net of the leaf's driver, as a sibling of the driver with the same master,
# so that the insertion delay stays matched. Where that net has no room for a load, or the driver is no buffer,
# the buffer hangs on the leaf itself. It takes about half the leaf's sinks, those nearest the island, among them
# at least one flop clock pin, so that every net keeps to the fanout limit of 8 and the new leaf to 7 loads.
proc split_leaf {leaf island suffix x y} {
  global fanout_limit leaf_load_limit
  set block [ord::get_db_block]
  set driver [$leaf getFirstOutput]
  set sibling_net ""
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  if {$driver ne "NULL" && [leaf_class [[$driver getInst] getMaster]] eq "buffer"} {
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set input [lindex [leaf_inputs $driver_inst] 0]
    if {$input ne "" && [$input getNet] ne "NULL" && ![[$input getNet] isDoNotTouch]
        && [leaf_load_count [$input getNet]] < $fanout_limit} {
      set sibling_net [$input getNet]
    }
  }
  set sinks [lsort -integer -index 0 [lmap iterm [leaf_loads $leaf] {
    lassign [leaf_pin_point $iterm] px py
    list [expr {abs($px - $x) + abs($py - $y)}] $iterm
  }]]
  set count [llength $sinks]
  if {$sibling_net ne "" && $count < 2} {
    set sibling_net ""
  }
  set on_leaf [expr {$sibling_net eq ""}]
  set least [expr {max(1, $count + $on_leaf - $fanout_limit)}]
  set take [expr {min($leaf_load_limit, max($least, $count / 2))}]
  if {$take > $count || ($take == $count && !$on_leaf)} {
    error "leaves: leaf [$leaf getName] of $count loads cannot be split for island $island"
  }

  # Take the nearest sinks, the nearest flop clock pin among them
  set taken [lmap entry [lrange $sinks 0 [expr {$take - 1}]] {lindex $entry 1}]
  if {1 ni [lmap iterm $taken {leaf_clock_pin $iterm}]} {
    foreach entry [lrange $sinks $take end] {
      if {[leaf_clock_pin [lindex $entry 1]]} {
        set taken [lreplace $taken end end [lindex $entry 1]]
        break
      }
    }
  }

  # Make the buffer and its leaf
  set name island_leaf_${island}_$suffix
  set buffer [odb::dbInst_create $block $master $name]
  set new_leaf [odb::dbNet_create $block ${name}_clock]
  $new_leaf setSigType CLOCK
  [lindex [leaf_inputs $buffer] 0] connect [expr {$on_leaf ? $leaf : $sibling_net}]
  [$buffer findITerm [[leaf_output_mterm $master] getName]] connect $new_leaf
  foreach iterm $taken {
    $iterm disconnect
    $iterm connect $new_leaf
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $new_leaf [expr {$on_leaf ? "on the leaf" : "beside [[$driver getInst] getName]"}]]
}

# Return the signal input pins of an instance
proc leaf_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Return the signal output of a master
proc leaf_output_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return $mterm
    }
  }
  error "leaves: [$master getName] has no output"
}

# Find the islands from their cells
set island_boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $island_boxes $island]} {
    lassign [dict get $island_boxes $island] x0 y0 x1 y1
    dict set island_boxes $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set island_boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $island_boxes] == 0} {
  error "leaves: no spare_* cell in the design"
}
set island_centres [dict create]
foreach island [lsort [dict keys $island_boxes]] {
  lassign [dict get $island_boxes $island] x0 y0 x1 y1
  dict set island_centres $island [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
foreach island $leaf_skip {
  if {![dict exists $island_centres $island]} {
    error "leaves: ISLAND_LEAVES_SKIP names island $island, which the design does not hold"
  }
}
leaf_note "[dict size $island_centres] islands; reach [format %.0f [expr {$leaf_reach / $dbu}]] um, at most\
  $leaf_load_limit loads on a leaf[expr {$leaf_skip ne "" ? ", islands $leaf_skip left without leaves" : ""}]"

# Name the two islands nearest the clk_cfg registers
set x_sum 0.0
set y_sum 0.0
set config_registers 0
foreach {net loads} [ungated_leaves clk_cfg] {
  foreach iterm [leaf_loads $net] {
    if {[leaf_clock_pin $iterm]} {
      lassign [leaf_pin_point $iterm] px py
      set x_sum [expr {$x_sum + $px}]
      set y_sum [expr {$y_sum + $py}]
      incr config_registers
    }
  }
}
if {$config_registers == 0} {
  error "leaves: no register on an ungated leaf of clk_cfg"
}
set config_x [expr {$x_sum / $config_registers}]
set config_y [expr {$y_sum / $config_registers}]
set config_islands [lrange [lmap entry [lsort -real -index 0 [lmap {island centre} $island_centres {
  lassign $centre x y
  list [expr {abs($x - $config_x) + abs($y - $config_y)}] $island
}]] {lindex $entry 1}] 0 1]
leaf_note [format "clk_cfg registers: %d on ungated leaves, centroid (%.2f, %.2f) um" $config_registers \
  [expr {$config_x / $dbu}] [expr {$config_y / $dbu}]]
leaf_note "clk_cfg islands: $config_islands"

# Split the nearest ungated leaf for each island without an allowed one
# The trees are walked again after every split, so that a new leaf can serve the next island too.
set splits 0
set table {}
foreach root $leaf_roots {
  set islands $config_islands
  set suffix cfg
  if {$root eq "clk_core"} {
    set islands [dict keys $island_centres]
    set suffix core
  }
  foreach island $islands {
    lassign [dict get $island_centres $island] x y
    lassign [island_leaf_state $root $x $y] allowed allowed_distance nearest nearest_distance
    if {$allowed ne ""} {
      lappend table [list $island $root kept [$allowed getName] [leaf_load_count $allowed] - \
        [format %.1f [expr {$allowed_distance / $dbu}]]]
      continue
    }
    if {$island in $leaf_skip} {
      lappend table [list $island $root skipped - - - -]
      leaf_note "island $island: $root left without a leaf (ISLAND_LEAVES_SKIP)"
      continue
    }
    if {$nearest eq ""} {
      error "leaves: no ungated leaf of $root to split for island $island"
    }
    set before [leaf_load_count $nearest]
    lassign [split_leaf $nearest $island $suffix $x $y] buffer new_leaf hung
    incr splits
    set after [leaf_load_count $nearest]
    leaf_note [format "island %s: %s leaf %s of %d loads, %.1f um away, split by %s (%s) %s; it keeps %d loads\
      and %s takes %d" $island $root [$nearest getName] $before [expr {$nearest_distance / $dbu}] [$buffer getName] \
      [[$buffer getMaster] getName] $hung $after [$new_leaf getName] [leaf_load_count $new_leaf]]
    lappend table [list $island $root "split [$nearest getName]" [$new_leaf getName] [leaf_load_count $new_leaf] \
      "$before -> $after" [format %.1f [expr {$nearest_distance / $dbu}]]]
  }
}

# Legalize the new buffers
detailed_placement

# Check that every island but the skipped ones now has an allowed leaf of clk_core, and the named ones of clk_cfg
set missing {}
leaf_note ""
leaf_note [format "%-6s %-8s %-44s %-36s %5s %9s %8s %9s" Island Clock Action "Leaf offered" Loads "Split" \
  "From (um)" "Now (um)"]
foreach row $table {
  lassign $row island root action leaf loads split from
  lassign [dict get $island_centres $island] x y
  lassign [island_leaf_state $root $x $y] allowed allowed_distance
  set now [expr {$allowed eq "" ? "none" : [format %.1f [expr {$allowed_distance / $dbu}]]}]
  if {$allowed eq "" && $island ni $leaf_skip} {
    lappend missing "$island on $root"
  }
  leaf_note [format "%-6s %-8s %-44s %-36s %5s %9s %8s %9s" $island $root $action $leaf $loads $split $from $now]
}
leaf_note ""
leaf_note "$splits leaves split, [llength [lsearch -all -index 1 $table clk_core]] islands on clk_core and\
  [llength $config_islands] on clk_cfg checked"
if {[llength $missing] > 0} {
  error "leaves: no allowed leaf within reach after the splits for [join $missing {, }]"
}
