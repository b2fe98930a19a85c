# Global-route usage in the macro channels

# Take the inputs from the environment
foreach name {INPUT_DB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "channels: $name is not set"
  }
}
set input_db $::env(INPUT_DB)
set report_path $::env(REPORT)
set start_time [clock seconds]

# Read the routed design
puts "channels: reading $input_db"
read_db $input_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Take the signal layers from the design
set low_level [$block getMinRoutingLayer]
set high_level [$block getMaxRoutingLayer]
if {$low_level <= 0 || $high_level < $low_level} {
  error "channels: $input_db names no signal routing layers"
}
set layers {}
for {set level $low_level} {$level <= $high_level} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}
set layer_names [lmap layer $layers {$layer getName}]
puts "channels: signal layers [join $layer_names {, }]"

# Read the gcell grid of the global route
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "channels: $input_db holds no gcell grid, so it has no global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows_of_gcells [expr {[llength $grid_y] - 1}]
puts [format "channels: %d x %d gcells of %.2f x %.2f um" $columns $rows_of_gcells \
  [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}] \
  [expr {([lindex $grid_y 1] - [lindex $grid_y 0]) / double($dbu)}]]

# Count, per gcell and layer, the nets whose guides cross the gcell's edge to the next gcell along the layer
# The router books one track on an edge for each net that crosses it. A gcell holds the figures of its edge to the
# east on a horizontal layer and to the north on a vertical one, as in the router's own grid.
proc count_demand {demand_name} {
  upvar 1 $demand_name demand
  global block grid layer_names
  array unset demand
  set guides 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set net_guides [$net getGuides]
    if {[llength $net_guides] == 0} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
      }
      continue
    }
    set crossed [dict create]
    foreach guide $net_guides {
      incr guides
      set layer [$guide getLayer]
      set name [$layer getName]
      if {$name ni $layer_names} {
        continue
      }
      set box [$guide getBox]
      set x_low [$grid getXIdx [expr {[$box xMin] + 1}]]
      set x_high [$grid getXIdx [expr {[$box xMax] - 1}]]
      set y_low [$grid getYIdx [expr {[$box yMin] + 1}]]
      set y_high [$grid getYIdx [expr {[$box yMax] - 1}]]
      if {[$layer getDirection] eq "VERTICAL"} {
        for {set x $x_low} {$x <= $x_high} {incr x} {
          for {set y $y_low} {$y < $y_high} {incr y} {
            dict set crossed $name,$x,$y 1
          }
        }
      } else {
        for {set y $y_low} {$y <= $y_high} {incr y} {
          for {set x $x_low} {$x < $x_high} {incr x} {
            dict set crossed $name,$x,$y 1
          }
        }
      }
    }
    foreach key [dict keys $crossed] {
      incr demand($key)
    }
  }
  return [list $guides $unrouted]
}

# Count the demand of the design's own global routes
lassign [count_demand demand] guide_count unrouted
if {$guide_count == 0} {
  error "channels: $input_db holds no route guides"
}
if {[llength $unrouted] > 0} {
  error "channels: no route guides on [llength $unrouted] of the signal nets, first [lindex $unrouted 0]"
}
puts "channels: $guide_count guides, [array size demand] gcell edges in use"

# Note the gcell usage that the design carries
foreach layer $layers {
  set name [$layer getName]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows_of_gcells} {incr y} {
      set stored($name,$x,$y) [$grid getUsage $layer $x $y]
    }
  }
}

# Return the pin layers of a master's terminal
proc pin_layers {mterm} {
  global pin_layer_names
  set key [[$mterm getMaster] getName]/[$mterm getName]
  if {![info exists pin_layer_names($key)]} {
    set names {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          lappend names [[$shape getTechLayer] getName]
        }
      }
    }
    set pin_layer_names($key) [lsort -unique $names]
  }
  return $pin_layer_names($key)
}

# Return whether a guide on the layer overlaps the box
proc guide_overlaps {guide_boxes layer box} {
  if {![dict exists $guide_boxes $layer]} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  foreach guide_box [dict get $guide_boxes $layer] {
    lassign $guide_box gx0 gy0 gx1 gy1
    if {$x1 > $gx0 && $x0 < $gx1 && $y1 > $gy0 && $y0 < $gy1} {
      return 1
    }
  }
  return 0
}

# Find the pins that no guide of their net reaches on the pin's own layers
# The router routes such a net again while it counts, and the demand would then no longer be that of the stored
# guides. Detailed routing adds antenna diodes after the global route, and their pins are the only ones accepted.
set diode_pins {}
set stray_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guide_boxes [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict lappend guide_boxes [[$guide getLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[dict size $guide_boxes] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set pin_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    set reached 0
    foreach layer_name [pin_layers [$iterm getMTerm]] {
      if {[guide_overlaps $guide_boxes $layer_name $pin_box]} {
        set reached 1
        break
      }
    }
    if {$reached} {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend stray_pins "$pin_name on [$net getName]"
      continue
    }

    # Count the gcells between the diode and the nearest guide of its net
    set px0 [$grid getXIdx [$pin xMin]]
    set px1 [$grid getXIdx [$pin xMax]]
    set py0 [$grid getYIdx [$pin yMin]]
    set py1 [$grid getYIdx [$pin yMax]]
    set distance ""
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set gx0 [$grid getXIdx [expr {[$box xMin] + 1}]]
      set gx1 [$grid getXIdx [expr {[$box xMax] - 1}]]
      set gy0 [$grid getYIdx [expr {[$box yMin] + 1}]]
      set gy1 [$grid getYIdx [expr {[$box yMax] - 1}]]
      set gap [expr {max(0, $gx0 - $px1, $px0 - $gx1) + max(0, $gy0 - $py1, $py0 - $gy1)}]
      if {$distance eq "" || $gap < $distance} {
        set distance $gap
      }
    }
    lappend diode_pins [list $iterm $net $pin_name $distance]
  }
  foreach bterm [$net getBTerms] {
    set reached 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[guide_overlaps $guide_boxes [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
          set reached 1
          break
        }
      }
    }
    if {!$reached} {
      lappend stray_pins "port [$bterm getName]"
    }
  }
}
if {[llength $stray_pins] > 0} {
  error "channels: [llength $stray_pins] pins other than antenna diodes lie outside the guides of their nets,\
    first [lindex $stray_pins 0]"
}
set diode_reach 0
foreach entry $diode_pins {
  incr diode_reach [lindex $entry 3]
}
if {[llength $diode_pins] == 0} {
  puts "channels: the guides of every net reach all of its pins"
} else {
  puts "channels: [llength $diode_pins] antenna diode pins outside the guides of their nets, which leave out\
    a demand of at least $diode_reach"
}

# Take those diodes off their nets in memory, so that the router keeps every stored guide
foreach entry $diode_pins {
  lassign $entry iterm net
  set untouchable [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $untouchable
}

# Have the router count its gcell usage again from the guides, with the detailed wires taken off in memory
# Only a complete global route writes the usage into the design, so after an incremental route (as in an ECO) the
# stored figures are those of an earlier route. The router treats drawn signal wires as blockages, and with them in
# place every wire would count twice. The design is never written back.
set wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "channels: $wires detailed wires taken off in memory"
global_route -start_incremental
global_route -end_incremental -allow_congestion -verbose
set grid [$block getGCellGrid]
if {[$grid getGridX] ne [lrange $grid_x 0 end-1] || [$grid getGridY] ne [lrange $grid_y 0 end-1]} {
  error "channels: the router changed the gcell grid while counting its usage again"
}

# Check that the router kept the guides and their demand as they were
set recount_guides [lindex [count_demand recount] 0]
set kept [expr {$recount_guides == $guide_count && [array size recount] == [array size demand]}]
foreach {key crossing} [array get demand] {
  if {![info exists recount($key)] || $recount($key) != $crossing} {
    set kept 0
    break
  }
}
if {!$kept} {
  error "channels: the router changed the global routes while counting its usage again"
}
array unset recount

# Split the router's usage into demand and blocked tracks, and compare it with the stored usage
# The router's usage of a gcell is its demand plus the tracks that macros, supply straps and the layer adjustments
# take, so a gcell whose guides show more than that means the guides and the router disagree.
set stale 0
set disagreeing 0
set excess 0.0
set excess_gcells 0
foreach layer $layers {
  set name [$layer getName]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows_of_gcells} {incr y} {
      set usage [$grid getUsage $layer $x $y]
      if {$usage != $stored($name,$x,$y)} {
        incr stale
      }
      set wires_demand [expr {[info exists demand($name,$x,$y)] ? $demand($name,$x,$y) : 0}]
      if {$wires_demand > $usage} {
        incr disagreeing
      }
      set capacity [$grid getCapacity $layer $x $y]
      if {$usage > $capacity} {
        set excess [expr {$excess + $usage - $capacity}]
        incr excess_gcells
      }
    }
  }
}
array unset stored
puts "channels: the router's usage differs from the stored usage in $stale gcell layers"
puts [format "channels: the router's usage exceeds capacity by %.0f tracks in %d gcell layers" $excess $excess_gcells]
if {$disagreeing > 0} {
  error "channels: in $disagreeing gcell layers the guides show more wires than the router's usage"
}

# Return the boxes' overlap along x and along y, and whether they overlap at all
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set y [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [list $x $y [expr {$x > 0 && $y > 0}]]
}

# Find the placed macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] == 0} {
  error "channels: $input_db holds no placed macros"
}
set macro_boxes [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  dict set macro_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "channels: [llength $macros] macros, [llength $row_boxes] rows"

# Return the area of the rows inside a box
proc row_area {box} {
  global row_boxes
  set area 0.0
  foreach row_box $row_boxes {
    lassign [overlap $box $row_box] along_x along_y inside
    if {$inside} {
      set area [expr {$area + double($along_x) * $along_y}]
    }
  }
  return $area
}

# Return the clearance that the rows inside a channel keep from its low and high side across the gap
# The floorplan cuts the rows around each macro by its halo instead of storing halos on the instances, so this is
# the halo as built.
proc row_clearance {box across} {
  global row_boxes
  lassign $box x0 y0 x1 y1
  set low ""
  set high ""
  foreach row_box $row_boxes {
    lassign $row_box rx0 ry0 rx1 ry1
    if {![lindex [overlap $box $row_box] 2]} {
      continue
    }
    if {$across eq "x"} {
      set row_low [expr {max($rx0, $x0) - $x0}]
      set row_high [expr {$x1 - min($rx1, $x1)}]
    } else {
      set row_low [expr {max($ry0, $y0) - $y0}]
      set row_high [expr {$y1 - min($ry1, $y1)}]
    }
    if {$low eq "" || $row_low < $low} {
      set low $row_low
    }
    if {$high eq "" || $row_high < $high} {
      set high $row_high
    }
  }
  return [list $low $high]
}

# Return whether a box is free of every macro but the named ones
proc free_of_macros {box skipped} {
  global macro_boxes
  foreach {name macro_box} $macro_boxes {
    if {$name ni $skipped && [lindex [overlap $box $macro_box] 2]} {
      return 0
    }
  }
  return 1
}

# Find the channels between facing macros
# Two macros face each other where they overlap along one axis and nothing stands between them. A gap wider than
# the length over which they face is open core rather than a channel.
set channels {}
set names [dict keys $macro_boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set first [lindex $names $i]
    set second [lindex $names $j]
    lassign [dict get $macro_boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $macro_boxes $second] bx0 by0 bx1 by1
    lassign [overlap [dict get $macro_boxes $first] [dict get $macro_boxes $second]] along_x along_y
    if {$along_x > 0 && $along_y <= 0} {
      set box [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      set gap [expr {-$along_y}]
      set length $along_x
      set across y
    } elseif {$along_y > 0 && $along_x <= 0} {
      set box [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      set gap [expr {-$along_x}]
      set length $along_y
      set across x
    } else {
      continue
    }
    if {$gap > 0 && $gap <= $length && [free_of_macros $box [list $first $second]]} {
      lappend channels [list "$first - $second" $box $gap $across]
    }
  }
}

# Find the channels between a macro and the core edge where logic sits
set left_out {}
lassign $core_box cx0 cy0 cx1 cy1
foreach {name box} $macro_boxes {
  lassign $box mx0 my0 mx1 my1
  foreach {side edge_box across} [list \
    west [list $cx0 $my0 $mx0 $my1] x \
    east [list $mx1 $my0 $cx1 $my1] x \
    south [list $mx0 $cy0 $mx1 $my0] y \
    north [list $mx0 $my1 $mx1 $cy1] y] {
    lassign $edge_box ex0 ey0 ex1 ey1
    if {$across eq "x"} {
      set gap [expr {$ex1 - $ex0}]
      set length [expr {$ey1 - $ey0}]
    } else {
      set gap [expr {$ey1 - $ey0}]
      set length [expr {$ex1 - $ex0}]
    }
    if {$gap <= 0 || $gap > $length || ![free_of_macros $edge_box [list $name]]} {
      continue
    }
    if {[row_area $edge_box] > 0} {
      lappend channels [list "$name - core $side" $edge_box $gap $across]
    } else {
      lappend left_out [list "$name - core $side" $gap]
      puts [format "channels: %s - core %s, %.2f um, holds no rows and is left out" $name $side [expr {$gap / double($dbu)}]]
    }
  }
}
if {[llength $channels] == 0} {
  error "channels: no channels found between the macros"
}
puts "channels: [llength $channels] channels"

# Return the gcells whose centres lie inside a box
proc gcells_in {box} {
  global grid_x grid_y columns rows_of_gcells
  lassign $box x0 y0 x1 y1
  set found_x {}
  for {set x 0} {$x < $columns} {incr x} {
    set centre [expr {([lindex $grid_x $x] + [lindex $grid_x [expr {$x + 1}]]) / 2.0}]
    if {$centre >= $x0 && $centre <= $x1} {
      lappend found_x $x
    }
  }
  set found {}
  for {set y 0} {$y < $rows_of_gcells} {incr y} {
    set centre [expr {([lindex $grid_y $y] + [lindex $grid_y [expr {$y + 1}]]) / 2.0}]
    if {$centre >= $y0 && $centre <= $y1} {
      foreach x $found_x {
        lappend found [list $x $y]
      }
    }
  }
  return $found
}

# Sum demand and capacity over gcells, layer by layer, with the fullest gcell and those over capacity
# A gcell's capacity for wires is its tracks less those blocked. A gcell without such capacity is fullest where
# any net crosses it.
proc measure {gcells} {
  global grid layers demand grid_x grid_y dbu
  set result {}
  foreach layer $layers {
    set name [$layer getName]
    set tracks 0.0
    set blocked 0.0
    set wires 0
    set over 0
    set over_tracks 0.0
    set worst_ratio -1.0
    set worst ""
    foreach gcell $gcells {
      lassign $gcell x y
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      set crossing [expr {[info exists demand($name,$x,$y)] ? $demand($name,$x,$y) : 0}]
      set room [expr {$capacity - $usage + $crossing}]
      set tracks [expr {$tracks + $capacity}]
      set blocked [expr {$blocked + $usage - $crossing}]
      incr wires $crossing
      if {$usage > $capacity} {
        incr over
        set over_tracks [expr {$over_tracks + $usage - $capacity}]
      }
      if {$crossing == 0} {
        continue
      }
      set ratio [expr {$room > 0 ? $crossing / double($room) : 1e9}]
      if {$ratio > $worst_ratio || ($ratio == $worst_ratio && $crossing > [lindex $worst 2])} {
        set worst_ratio $ratio
        set worst [list [expr {[lindex $grid_x $x] / double($dbu)}] [expr {[lindex $grid_y $y] / double($dbu)}] \
          $crossing [expr {round($room)}]]
      }
    }
    lappend result $name [list [llength $gcells] $tracks $blocked $wires $over $over_tracks $worst]
  }
  return $result
}

# Format one line of the usage table
proc usage_line {label figures} {
  lassign $figures gcells tracks blocked wires over over_tracks worst
  set room [expr {$tracks - $blocked}]
  set percent [expr {$room > 0 ? [format %.1f [expr {100.0 * $wires / $room}]] : "-"}]
  if {$worst eq ""} {
    set place -
    set fullest -
  } else {
    lassign $worst x y crossing worst_room
    set place [format "%.1f, %.1f" $x $y]
    set fullest "$crossing/$worst_room"
  }
  return [format "%-44s %5d %8.0f %8.0f %8d %7s  %-16s %7s %5d %6.0f" $label $gcells $tracks $room $wires $percent \
    $place $fullest $over $over_tracks]
}

# Measure every channel, all channels together and the whole core
set lines {}
set all_gcells [dict create]
foreach channel $channels {
  lassign $channel label box
  set gcells [gcells_in $box]
  foreach gcell $gcells {
    dict set all_gcells $gcell 1
  }
  foreach {name figures} [measure $gcells] {
    lappend lines [usage_line "$label $name" $figures]
    lassign $figures count tracks blocked wires
    puts [format "channels: %s %s, %d gcells, demand %d of %.0f tracks" $label $name $count $wires [expr {$tracks - $blocked}]]
  }
}
set total_lines {}
foreach {name figures} [measure [dict keys $all_gcells]] {
  lappend total_lines [usage_line "All channels $name" $figures]
}
puts "channels: measuring the whole core"
foreach {name figures} [measure [gcells_in $core_box]] {
  lappend total_lines [usage_line "Core $name" $figures]
}

# Write the report
set report [open $report_path w]
puts $report "Global-route usage in the macro channels of [$block getName]"
puts $report ""
puts $report "Layout: $input_db"
puts $report "Measure: global-route demand against global-route capacity, gcell by gcell (not routed wire length)."
puts $report ""
puts $report "Demand is the number of nets whose global route crosses a gcell's edge on the layer, read from the guides."
puts $report "Capacity is the gcell's tracks less those that macros, supply straps and the layer adjustments"
puts $report "([join [lmap layer $layers {format "%s %.0f%%" [$layer getName] [expr {100.0 * [$layer getLayerAdjustment]}]}] {, }]) block."
puts $report "Both come from the router's gcell usage, which the router counted again from the guides for this report."
puts $report "The usage stored in the layout differs from that count in $stale gcell layers."
puts $report [format "Over the whole grid the router's usage exceeds capacity by %.0f tracks in %d gcell layers." $excess \
  $excess_gcells]
if {[llength $diode_pins] == 0} {
  puts $report "The guides of every net reach all of its pins."
} else {
  puts $report "The guides do not reach [llength $diode_pins] antenna diode pins, as where detailed routing adds"
  puts $report "diodes after the global route. The diodes were taken off their nets for the count, so that the router"
  puts $report "kept every stored guide, and the demand is that of the stored guides."
  if {$diode_reach == 0} {
    puts $report "Each diode lies in a gcell that the guides of its net cover, so reaching it needs no gcell edge"
    puts $report "crossing."
  } else {
    puts $report "Reaching them from the guides adds a demand of at least $diode_reach in all, which the figures"
    puts $report "leave out."
  }
}
puts $report ""
if {[llength $diode_pins] > 0} {
  puts $report "Antenna diode pins outside the guides of their nets"
  puts $report [format "%-32s %-32s %12s" Pin Net "Gcells away"]
  foreach entry $diode_pins {
    lassign $entry iterm net pin_name distance
    puts $report [format "%-32s %-32s %12d" $pin_name [$net getName] $distance]
  }
  puts $report ""
}
puts $report "Macros (um)"
puts $report [format "%-24s %-34s %8s %8s %8s %8s" Macro Master X0 Y0 X1 Y1]
foreach inst $macros {
  lassign [dict get $macro_boxes [$inst getName]] mx0 my0 mx1 my1
  puts $report [format "%-24s %-34s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$mx0 / double($dbu)}] [expr {$my0 / double($dbu)}] [expr {$mx1 / double($dbu)}] [expr {$my1 / double($dbu)}]]
}
puts $report ""
puts $report "Channels, in um. Rows gives the share of the channel that holds standard-cell rows, and Halos the"
puts $report "clearance between the rows and the channel's west and east (or south and north) side."
puts $report [format "%-44s %8s %8s %8s %8s %8s %6s %13s" Channel X0 Y0 X1 Y1 Width Rows Halos]
foreach channel $channels {
  lassign $channel label box gap across
  lassign $box x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  lassign [row_clearance $box $across] low high
  set halos [expr {$low eq "" ? "-" : [format "%.2f / %.2f" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]}]
  puts $report [format "%-44s %8.2f %8.2f %8.2f %8.2f %8.2f %5.1f%% %13s" $label [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$gap / double($dbu)}] \
    [expr {100.0 * [row_area $box] / $area}] $halos]
}
puts $report ""
puts $report "Gaps between a macro and the core edge that hold no rows, left out"
foreach gap_line $left_out {
  lassign $gap_line label gap
  puts $report [format "%-44s %8.2f um" $label [expr {$gap / double($dbu)}]]
}
puts $report ""
puts $report "Usage by layer. Tracks and capacity are summed over the gcells whose centres lie inside. The fullest gcell"
puts $report "is named by its lower-left corner in um, with its demand D over its capacity C. Over counts the gcells above"
puts $report "capacity, and Excess the tracks by which they exceed it."
set header [format "%-44s %5s %8s %8s %8s %7s  %-16s %7s %5s %6s" "Channel and layer" Gcells Tracks Capacity Demand \
  "Usage %" "Fullest gcell" D/C Over Excess]
puts $report $header
foreach line $lines {
  puts $report $line
}
puts $report ""
puts $report $header
foreach line $total_lines {
  puts $report $line
}
close $report
puts "channels: report written to $report_path in [expr {[clock seconds] - $start_time}] s"
