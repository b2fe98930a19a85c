# Floorplan and scan targets of a placed layout

set stage_dir $::env(STAGE_DIR)
set passed 0
set failed 0

# Record one target
proc target {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "targets: pass $name ($detail)"
  } else {
    incr ::failed
    puts "targets: FAIL $name ($detail)"
  }
}

# Read the layout
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "targets: read $::env(INPUT_DB)"

# Read the targets of the floorplan that was built
# The outline, its aspect and the macro orientations differ between floorplans. A floorplan without a slot has
# no slot target.
set slot {}
source $::env(FLOORPLAN_TARGETS)
puts "targets: floorplan targets from $::env(FLOORPLAN_TARGETS)"

# Check the outline's aspect
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_aspect [expr {$core_width / $core_height}]
target outline [expr {abs($core_aspect - $aspect) <= $aspect_tolerance}] \
  [format "core %.2f x %.2f um, %.3f:1, %.2f within %.2f" $core_width $core_height $core_aspect $aspect $aspect_tolerance]

# Check the die against the slot, and both die and core against their planned sizes
if {[llength $slot] > 0} {
  set die_width [expr {[$die dx] / $dbu}]
  set die_height [expr {[$die dy] / $dbu}]
  set sizes [list $die_width $die_height $core_width $core_height]
  set in_slot [expr {$die_width <= [lindex $slot 0] && $die_height <= [lindex $slot 1]}]
  set as_planned 1
  foreach size $sizes planned [concat $die_size $core_size] {
    if {abs($size - $planned) >= 0.005} {
      set as_planned 0
    }
  }
  target slot [expr {$in_slot && $as_planned}] \
    [format "die %.2f x %.2f um, core %.2f x %.2f um, slot %.0f x %.0f um, planned die %.2f x %.2f um, core %.2f x %.2f um" \
      {*}$sizes {*}$slot {*}$die_size {*}$core_size]
}

# Sum the cell and macro areas
# Fill, decap and tap cells do not count towards utilization.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Check the utilization
# Placement comes before the clock tree and the repairs, which add one to three points, so the placed
# figure may lie a little below the 56% of the finished layout.
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
target utilization [expr {$utilization >= 52.0 && $utilization <= 58.0}] [format "%.1f%%, 52 to 58 at placement" $utilization]

# Check each macro's orientation against the floorplan
set wrong {}
foreach {wrapper orient} $orientations {
  set inst [$block findInst $wrapper.u_macro]
  if {$inst eq "NULL"} {
    lappend wrong "$wrapper missing"
  } elseif {[$inst getOrient] ne $orient} {
    lappend wrong "$wrapper [$inst getOrient]"
  }
}
target macro_orientation [expr {[llength $wrong] == 0 && [llength $macros] == 13}] \
  "[llength $macros] macros[expr {[llength $wrong] ? ", wrong: [join $wrong {, }]" : ""}]"

# Check the keep-outs around the macros
# Rows stop 15 um beside and 10 um above and below each macro, so no standard cell may lie closer.
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - int(15.0 * $dbu)}]
  set x1 [expr {[$box xMax] + int(15.0 * $dbu)}]
  set y0 [expr {[$box yMin] - int(10.0 * $dbu)}]
  set y1 [expr {[$box yMax] + int(10.0 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
}
target keep_outs [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a macro keep-out[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

# Find the edge of a block pin
proc pin_edge {bterm} {
  global die
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend edges east
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend edges north
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend edges south
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}

# Check the signal pins by edge
# Updates enter on the west edge and frames leave on the east edge; every other signal is on the north edge.
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  if {[string match s_upd_* $name]} {
    set wanted west
  } elseif {[string match m_egr_* $name]} {
    set wanted east
  } else {
    set wanted north
  }
  if {[pin_edge $bterm] ne $wanted} {
    lappend misplaced "$name [pin_edge $bterm]"
  }
}
target pin_sides [expr {[llength $misplaced] == 0 && $signal_pins > 0}] \
  "$signal_pins signal pins[expr {[llength $misplaced] ? ", misplaced: [join [lrange $misplaced 0 4] {, }]" : ""}]"

# Check the supply taps, three on each of the north and south edges per rail, on TopMetal1
# The bars that carry them lie just inside the die edge, so a band of 10 um counts as the edge.
set edge_band [expr {int(10.0 * $dbu)}]
set tap_faults {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    lappend tap_faults "$rail missing"
    continue
  }
  set north 0
  set south 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend tap_faults "$rail pin on [[$box getTechLayer] getName]"
        } elseif {[$box yMax] >= [$die yMax] - $edge_band} {
          incr north
        } elseif {[$box yMin] <= [$die yMin] + $edge_band} {
          incr south
        } else {
          lappend tap_faults "$rail pin off the north and south edges"
        }
      }
    }
  }
  if {$north != 3 || $south != 3} {
    lappend tap_faults "$rail has $north north and $south south"
  }
}
target supply_taps [expr {[llength $tap_faults] == 0}] \
  "[expr {[llength $tap_faults] ? [join $tap_faults {, }] : "three per rail on each of the north and south edges"}]"

# Check that the grid uses Metal1, Metal5 and TopMetal1 alone
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      lappend grid_layers [[$box getTechLayer] getName]
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
set stray [lmap layer $grid_layers {expr {$layer in {Metal1 Metal5 TopMetal1} ? [continue] : $layer}}]
target grid_layers [expr {[llength $stray] == 0 && [llength $grid_layers] > 0}] "grid on [join $grid_layers {, }]"

# Check the routing layers that the flow sets
# Signals may use Metal1 to Metal5, never the top metals.
set layer_faults {}
set settings 0
foreach script [glob [file dirname [info script]]/*.tcl] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach {line range} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    incr settings
    if {![regexp {^Metal[1-5]-Metal[1-5]$} $range]} {
      lappend layer_faults "[file tail $script]: $range"
    }
  }
}
target routing_layers [expr {[llength $layer_faults] == 0 && $settings > 0}] \
  "$settings settings[expr {[llength $layer_faults] ? ", outside Metal1 to Metal5: [join $layer_faults {, }]" : ", all within Metal1 to Metal5"}]"

# Read the scan chains
set handle [open $::env(CHAINS)]
set chains {}
set chain -1
set ends {}
set crossed {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+)} $line -> chain scan_in scan_out]} {
    dict set chains $chain {}
    lappend ends $scan_in $scan_out
    if {$scan_in ne "scan_in\[$chain\]" || $scan_out ne "scan_out\[$chain\]"} {
      lappend crossed "$chain: $scan_in to $scan_out"
    }
  } elseif {$chain >= 0 && [regexp {^\s+(\S+)} $line -> name]} {
    dict lappend chains $chain $name
  }
}
close $handle

# Check the chain count and balance
# Lockup latches sit on the chains but are not scan flops, so they do not count towards a length, and neither do
# spare flip-flops, which stay off the chains until a fix splices them in.
set lengths {}
dict for {chain members} $chains {
  set flops [lsearch -all -inline -not -glob $members scan_lockup_*]
  lappend lengths [llength [lsearch -all -inline -not -glob $flops spare_*]]
}
set lengths [lsort -integer $lengths]
set spread [expr {[llength $lengths] ? [lindex $lengths end] - [lindex $lengths 0] : -1}]
target chain_count [expr {[dict size $chains] == 8 && [llength [lsort -unique $ends]] == 16}] "[dict size $chains] chains, [llength [lsort -unique $ends]] distinct ends"
target chain_ports [expr {[llength $crossed] == 0 && [dict size $chains] > 0}] \
  "[expr {[llength $crossed] ? "chains off their own ports: [join $crossed {, }]" : "chain i runs from scan_in\[i\] to scan_out\[i\]"}]"
target chain_balance [expr {$spread >= 0 && $spread <= 8}] "lengths [lindex $lengths 0] to [lindex $lengths end]"

# Check that every scan flop outside the TAP and the spare cells is on exactly one chain
set on_chain [dict create]
dict for {chain members} $chains {
  foreach name $members {
    dict incr on_chain [string map {\\ {}} $name]
  }
}
set missing {}
set twice {}
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
    continue
  }
  set name [$inst getName]
  if {[string match u_tap.* $name] || [string match spare_* $name]} {
    continue
  }
  incr flops
  set key [string map {\\ {}} $name]
  if {![dict exists $on_chain $key]} {
    lappend missing $name
  } elseif {[dict get $on_chain $key] > 1} {
    lappend twice $name
  }
}
target chain_membership [expr {[llength $missing] == 0 && [llength $twice] == 0 && $flops > 0}] \
  "$flops scan flops, [llength $missing] off the chains, [llength $twice] on two"

puts "targets: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
