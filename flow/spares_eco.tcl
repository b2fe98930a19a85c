# Spare cell islands in fill

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
set stage_dir $::env(STAGE_DIR)
set started [clock seconds]

# Read the final design, each mode at both corners
read_db $::env(INPUT_DB)
set_wire_values
read_modes_with_trees $::env(MODES) $::env(SDC_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $stage_dir/spares_eco.rpt w]

# Write a line to the log and to the summary
proc note {text} {
  puts "spares_eco: $text"
  puts $::summary $text
  flush $::summary
}

# Return a length in um, from database units
proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Island contents, largest first, with the tie net of each input
# Each tielo net takes at most 8 loads, the fanout limit of the cells' Liberty.
set island_cells {
  sdfrbp sg13g2_sdfrbp_1 {D low_2 SCD low_2 SCE low_2 CLK low_2 RESET_B high_0}
  buf    sg13g2_buf_8    {A low_1}
  mux2   sg13g2_mux2_1   {A0 low_2 A1 low_2 S low_2}
  xor2   sg13g2_xor2_1   {A low_0 B low_0}
  a21oi  sg13g2_a21oi_1  {A1 low_1 A2 low_1 B1 low_1}
  o21ai  sg13g2_o21ai_1  {A1 low_1 A2 low_1 B1 low_1}
  nand2  sg13g2_nand2_1  {A low_0 B low_0}
  nor2   sg13g2_nor2_1   {A low_0 B low_0}
  inv    sg13g2_inv_1    {A low_0}
  inv    sg13g2_inv_1    {A low_0}
  tielo  sg13g2_tielo    {L_LO low_0}
  tielo  sg13g2_tielo    {L_LO low_1}
  tielo  sg13g2_tielo    {L_LO low_2}
  tiehi  sg13g2_tiehi    {L_HI high_0}
}
set island_area 0
foreach {kind master_name pins} $island_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares_eco: the kit has no $master_name"
  }
  incr island_area [expr {[$master getWidth] * [$master getHeight]}]
}

# Size the islands' count from the area budget, a quarter of a percent of the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set budget_share 0.0025
set island_limit [expr {int($budget_share * $core_area / $island_area)}]
note [format "core %s x %s um, budget %.0f um2, island %.2f um2 in %d cells, at most %d islands" [um [$core dx]] \
  [um [$core dy]] [expr {$budget_share * $core_area / $dbu / $dbu}] [expr {$island_area / double($dbu * $dbu)}] \
  [expr {[llength $island_cells] / 3}] $island_limit]

# Find the rows and the keep-outs
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set blockages [llength [$block getBlockages]]
note "[llength $rows] rows, $blockages placement blockages; the rows are cut around every macro"

# Return whether any row lies in a box
proc rows_in {x_min y_min x_max y_max} {
  foreach row $::rows {
    set box [$row getBBox]
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
      return 1
    }
  }
  return 0
}

# Find the macros and the edge that holds each one's signal pins
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_y 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set pin_box [$iterm getBBox]
      set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pin_count
    }
  }
  set pin_y [expr {$pin_y / $pin_count}]
  set side [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2.0 ? "north" : "south"}]
  lappend macros [list [regsub {\.u_macro$} [$inst getName] {}] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side]
}
note "[llength $macros] macros"

# Find the channels between stacked macros that the pins of either one face
# A channel holds rows and is at most 200 um high. Channels of one height that meet across a gap narrower than two
# halos (a row-free slot between abutting macros) are one channel.
set channel_height_limit [expr {200 * $dbu}]
set channels {}
foreach lower $macros {
  lassign $lower lower_name x0 y0 x1 y1 lower_side
  foreach upper $macros {
    lassign $upper upper_name u0 v0 u1 v1 upper_side
    set gap_low $y1
    set gap_high $v0
    set left [expr {max($x0, $u0)}]
    set right [expr {min($x1, $u1)}]
    if {$gap_high <= $gap_low || $gap_high - $gap_low > $channel_height_limit || $right <= $left} {
      continue
    }
    if {$lower_side ne "north" && $upper_side ne "south"} {
      continue
    }
    if {![rows_in $left $gap_low $right $gap_high]} {
      continue
    }
    lappend channels [list $left $gap_low $right $gap_high "$lower_name/$upper_name"]
  }
}
set merge_gap [expr {40 * $dbu}]
set merged {}
foreach channel [lsort -integer -index 0 $channels] {
  lassign $channel left low right high name
  set joined 0
  for {set index 0} {$index < [llength $merged]} {incr index} {
    lassign [lindex $merged $index] m_left m_low m_right m_high m_name
    if {$m_low == $low && $m_high == $high && $left - $m_right < $merge_gap} {
      lset merged $index [list $m_left $low [expr {max($m_right, $right)}] $high "$m_name+$name"]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend merged $channel
  }
}
set channels $merged

# Put islands along each channel's centre line, about 180 um apart
# SPARES_LEAVE_OUT names channels (glob patterns) whose islands are left out, only to show the distance check failing.
# They still count against the budget, so that the grid stays as it is.
set channel_pitch [expr {180 * $dbu}]
set leave_out [expr {[info exists ::env(SPARES_LEAVE_OUT)] ? $::env(SPARES_LEAVE_OUT) : ""}]
set points {}
set channel_islands 0
foreach channel $channels {
  lassign $channel left low right high name
  set count [expr {int(ceil(double($right - $left) / $channel_pitch))}]
  incr channel_islands $count
  set step [expr {($right - $left) / $count}]
  set skipped 0
  foreach pattern $leave_out {
    if {[string match $pattern $name]} {
      set skipped 1
    }
  }
  note [format "channel %s: x %s to %s um, y %s to %s um, %d islands %s um apart%s" $name [um $left] [um $right] \
    [um $low] [um $high] $count [um $step] [expr {$skipped ? ", LEFT OUT" : ""}]]
  if {$skipped} {
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend points [list [expr {$left + ($index * 2 + 1) * $step / 2}] [expr {($low + $high) / 2}] "channel $name"]
  }
}

# Note where logic cells stand, in bins of 10 um
# Fill and antenna diodes are not logic cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set bin [expr {10 * $dbu}]
set logic_bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ni $fill_cells && [$master getName] ne "sg13g2_antennanp"} {
    lassign [$inst getLocation] x y
    dict set logic_bins [expr {$x / $bin}],[expr {$y / $bin}] 1
  }
}

# Return whether a logic cell stands within half a pitch of a point, in x and in y
proc logic_near {x y pitch} {
  global logic_bins bin
  set reach [expr {$pitch / 2}]
  for {set column [expr {($x - $reach) / $bin}]} {$column <= ($x + $reach) / $bin} {incr column} {
    for {set line [expr {($y - $reach) / $bin}]} {$line <= ($y + $reach) / $bin} {incr line} {
      if {[dict exists $logic_bins $column,$line]} {
        return 1
      }
    }
  }
  return 0
}

# Return the grid points of a pitch that lie in the standard-cell area outside the channels
# The points are centred on the core. A point inside a macro or within 10 um of one is dropped, and so is a point
# with no logic cell within half a pitch, since a spare serves only the logic around it.
proc grid_points {pitch} {
  global core macros channels dbu
  set keep_out [expr {10 * $dbu}]
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
  set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set y_start [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
  set found {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_start + $column * $pitch}]
      set y [expr {$y_start + $line * $pitch}]
      set inside 0
      foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        if {$x > $x0 - $keep_out && $x < $x1 + $keep_out && $y > $y0 - $keep_out && $y < $y1 + $keep_out} {
          set inside 1
        }
      }
      foreach channel $channels {
        lassign $channel left low right high
        if {$x >= $left && $x <= $right && $y >= $low && $y <= $high} {
          set inside 1
        }
      }
      if {!$inside && [logic_near $x $y $pitch]} {
        lappend found [list $x $y grid]
      }
    }
  }
  return $found
}

# Take the finest grid pitch, in steps of 10 um, whose islands fit the budget with the channels'
set pitch [expr {200 * $dbu}]
while {[llength [grid_points $pitch]] + $channel_islands > $island_limit} {
  note "grid pitch [um $pitch] um: [expr {[llength [grid_points $pitch]] + $channel_islands}] islands, over the budget"
  incr pitch [expr {10 * $dbu}]
}
set grid [grid_points $pitch]
note [format "grid pitch %s um: %d grid islands and %d channel islands, %d in all" [um $pitch] [llength $grid] \
  [llength $points] [expr {[llength $grid] + [llength $points]}]]
set points [lsort -integer -index 0 [concat $grid $points]]
set points [lsort -integer -index 1 $points]

# Note every cell's master, place and orientation, and every net's wires
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Return a net's wire as its encoded opcodes and values
proc wire_code {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set code {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
}
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_code $net]
}

# Return the slack of each endpoint in each scene, as {scene/max|min/group/pin slack ...}
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach scene [scene_names] {
    foreach delay {max min} {
      with_output_to_variable text {
        report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1000000 \
          -endpoint_path_count 1 -digits 4
      }
      set group ""
      foreach line [split $text \n] {
        if {[regexp {^(max_delay/setup|min_delay/hold) group (\S+)} $line -> kind group]} {
          continue
        }
        if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
          dict set slacks $scene/$delay/$group/$pin $slack
        }
      }
    }
  }
  return $slacks
}

# Time the start on extracted parasitics
write_corner_spefs $stage_dir spares_before
read_scene_spefs $stage_dir spares_before
report_scene_timing $stage_dir spares_before
set slacks_before [endpoint_slacks]

# Index the fill cells of each row by place
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
dict for {y cells} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $cells]
}
set row_orients [dict create]
foreach row $rows {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set removed_fill {}

# Place a cell at the run of abutting fill cells nearest to a point, and remove the fill that it covers
proc place_in_fill {inst x y} {
  global fill_rows row_orients site_width row_height removed_fill
  set width [[$inst getMaster] getWidth]
  set best ""
  for {set reach [expr {20 * $::dbu}]} {$best eq "" && $reach < 400 * $::dbu} {set reach [expr {$reach * 2}]} {
    dict for {row_y cells} $fill_rows {
      set centre_y [expr {$row_y + $row_height / 2}]
      if {abs($centre_y - $y) > $reach} {
        continue
      }
      set run_start -1
      set run_end -1
      foreach cell [concat $cells [list {-1 0 {}}]] {
        lassign $cell cell_x cell_width
        if {$cell_x == $run_end} {
          set run_end [expr {$cell_x + $cell_width}]
          continue
        }
        if {$run_end - $run_start >= $width} {
          set left [expr {min(max($x - $width / 2, $run_start), $run_end - $width)}]
          set left [expr {$run_start + (($left - $run_start) / $site_width) * $site_width}]
          set cost [expr {abs($left + $width / 2 - $x) + abs($centre_y - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $left $row_y]
          }
        }
        set run_start $cell_x
        set run_end [expr {$cell_x + $cell_width}]
      }
    }
  }
  if {$best eq ""} {
    error "spares_eco: no fill to take [$inst getName] near ([um $x], [um $y])"
  }
  lassign $best cost left row_y
  set kept {}
  foreach cell [dict get $fill_rows $row_y] {
    lassign $cell cell_x cell_width fill
    if {$cell_x < $left + $width && $cell_x + $cell_width > $left} {
      lappend removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $cell
    }
  }
  dict set fill_rows $row_y $kept
  $inst setOrient [dict get $row_orients $row_y]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}

# Route against the layers and reserves of the routing stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -start_incremental

# Make each island: its cells in the fill nearest its point, every input on a tie net of its own island
set islands {}
set tie_nets {}
set new_cells [dict create]
foreach point $points {
  lassign $point x y place
  set island [format %02d [llength $islands]]
  set kind_counts [dict create]
  set nets [dict create]
  set cells {}
  foreach {kind master_name pins} $island_cells {
    set index [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
    dict set kind_counts $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${island}_${kind}_$index]
    foreach {pin tie} $pins {
      if {![dict exists $nets $tie]} {
        set net [odb::dbNet_create $block spare_${island}_$tie]
        dict set nets $tie $net
        lappend tie_nets $net
      }
      [$inst findITerm $pin] connect [dict get $nets $tie]
    }
    place_in_fill $inst $x $y
    dict set new_cells [$inst getName] $island
    lappend cells $inst
  }
  set x_min ""
  foreach inst $cells {
    set box [$inst getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set centre_x [expr {($x_min + $x_max) / 2}]
  set centre_y [expr {($y_min + $y_max) / 2}]
  lappend islands [list $island $centre_x $centre_y $place]
  note [format "island %s at (%s, %s) um, %s from its point, %s x %s um, %s" $island [um $centre_x] [um $centre_y] \
    [um [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] [um [expr {$x_max - $x_min}]] [um [expr {$y_max - $y_min}]] \
    $place]
}
global_connect
note "added [dict size $new_cells] cells in [llength $islands] islands, with [llength $tie_nets] tie nets,\
  and removed [llength $removed_fill] fill cells"

# Legalize with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Check that no start cell but the removed fill has moved or changed
set removed [dict create]
foreach name $removed_fill {
  dict set removed $name 1
}
set moved 0
foreach {name place} $start_cells {
  if {[dict exists $removed $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
    puts "spares_eco: start cell $name has moved or changed"
    incr moved
  }
}
if {$moved > 0} {
  error "spares_eco: $moved start cells moved or changed"
}
note "every start cell but [llength $removed_fill] removed fill cells keeps its master and place"

# Measure each logic cell's distance to its nearest island
# The distance is Manhattan, from the cell's centre to the island's, because a fix's wire may cross a macro on
# Metal5. Fill, antenna diodes and the spares themselves are not logic cells.
set distance_limit [expr {360 * $dbu}]
set worst 0
set worst_cell ""
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_cells || [$master getName] eq "sg13g2_antennanp"
      || [dict exists $new_cells [$inst getName]]} {
    continue
  }
  incr logic_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach island $islands {
    lassign $island name island_x island_y
    set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $name]
    }
  }
  if {[lindex $nearest 0] > $worst} {
    set worst [lindex $nearest 0]
    set worst_cell [list [$inst getName] [lindex $nearest 1] $x $y]
  }
}
lassign $worst_cell worst_name worst_island worst_x worst_y
note [format "largest distance from a logic cell to its nearest island: %s um (%s at (%s, %s), island %s), over %d\
  cells; limit %s um" [um $worst] $worst_name [um $worst_x] [um $worst_y] $worst_island $logic_cells [um $distance_limit]]
if {$worst > $distance_limit} {
  error "spares_eco: a logic cell lies [um $worst] um from its nearest island, over the limit of [um $distance_limit] um"
}

# Route the tie nets alone
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# Name the layers by their ids, which the wire encoding gives
set layer_names [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  dict set layer_names [$layer getId] [$layer getName]
}

# Return the straight Metal2 runs of a net's wire longer than 5 um, as boxes of the wire's width
# A path opcode (0x00 under the mask 0x1f) gives the layer, and the x (0x04) and y (0x05) values its points.
proc long_metal2_runs {net} {
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set half [expr {[$metal2 getWidth] / 2}]
  set wire [$net getWire]
  set runs {}
  set layer ""
  for {set index 0} {$index < [$wire length]} {incr index} {
    set code [expr {[$wire getOpcode $index] & 0x1f}]
    set value [$wire getData $index]
    if {$code == 0x00} {
      set layer [dict get $::layer_names $value]
      set x ""
      set y ""
      continue
    }
    if {$code != 0x04 && $code != 0x05} {
      continue
    }
    lassign [list $x $y] last_x last_y
    if {$code == 0x04} {
      set x $value
    } else {
      set y $value
    }
    if {$layer eq "Metal2" && $last_x ne "" && $last_y ne "" && abs($x - $last_x) + abs($y - $last_y) > 5 * $::dbu} {
      lappend runs [list [expr {min($x, $last_x) - $half}] [expr {min($y, $last_y) - $half}] \
        [expr {max($x, $last_x) + $half}] [expr {max($y, $last_y) + $half}]]
    }
  }
  return $runs
}

# Route the nets of SPARES_REROUTE_NETS again, off their long Metal2 runs
# The router can build a junction of Metal2 runs that sign-off's extraction leaves open, although the layout tool's
# own extraction joins it. A new route of the net alone takes the same path, so its long Metal2 runs are blocked
# while it is routed again (runs/021).
set reroute_nets {}
foreach name [expr {[info exists ::env(SPARES_REROUTE_NETS)] ? $::env(SPARES_REROUTE_NETS) : ""}] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "spares_eco: no routed net $name to route again"
  }
  lappend reroute_nets $net
}
if {[llength $reroute_nets] > 0} {
  global_route -start_incremental
  set blocks {}
  foreach net $reroute_nets {
    foreach box [long_metal2_runs $net] {
      lappend blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal2] {*}$box]
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_again.rpt
  detailed_route -output_drc $stage_dir/route_drc_again.rpt -verbose 1
  foreach obstruction $blocks {
    odb::dbObstruction_destroy $obstruction
  }
  note "routed again off [llength $blocks] long Metal2 runs: [lmap net $reroute_nets {$net getName}]"
}

# Check the antenna rules
set violations [check_antennas -report_file $stage_dir/antenna.rpt]
note "$violations nets break the antenna rules after routing"
if {$violations > 0} {
  error "spares_eco: $violations nets break the antenna rules, see $stage_dir/antenna.rpt"
}

# Fill the gaps that the islands left
set fill_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
filler_placement $fill_cells
global_connect
check_placement
set fill_after [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
note "removed [llength $removed_fill] fill cells and added [expr {$fill_after - $fill_before}]"

# Check that every island cell is on both supplies
set unpowered 0
dict for {name island} $new_cells {
  set inst [$block findInst $name]
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial]} {
      puts "spares_eco: $name has no supply on $pin"
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "spares_eco: $unpowered supply pins of island cells are not connected"
}
note "every island cell is on VDD and VSS"

# Check the routes on the whole die
drt::check_drc -output_file $stage_dir/drc.rpt
set markers [regexp -all -line {^\s*violation type} [exec cat $stage_dir/drc.rpt]]
note "$markers routing rule markers on the whole die"
if {$markers > 0} {
  error "spares_eco: $markers routing rule markers, see $stage_dir/drc.rpt"
}

# List the start nets whose wires the router changed
set rerouted {}
dict for {name code} $start_wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spares_eco: start net $name is gone"
  }
  if {[wire_code $net] ne $code} {
    lappend rerouted $name
  }
}
set unrouted 0
foreach net $tie_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "spares_eco: $unrouted tie nets have no wires"
}
note "routed [llength $tie_nets] tie nets; the router changed the wires of [llength $rerouted] start nets"
foreach name $rerouted {
  note "  start net rerouted: $name"
}

# List the islands for the map and the picture
set island_file [open $stage_dir/islands.txt w]
puts $island_file "# island x_um y_um place"
foreach island $islands {
  lassign $island name x y place
  puts $island_file "$name [um $x] [um $y] [string map {" " _} $place]"
}
close $island_file

# Write the database ahead of extraction, which drops the router's patches
write_db $stage_dir/spares.odb
note "wrote $stage_dir/spares.odb after [expr {[clock seconds] - $started}] s"

# Time the result on extracted parasitics
write_corner_spefs $stage_dir spares_after
read_scene_spefs $stage_dir spares_after
report_scene_timing $stage_dir spares_after
set slacks_after [endpoint_slacks]

# Tabulate the worst slack of each mode and corner
note ""
note [format "%-20s %10s %10s %10s %10s" scene setup_before setup_after hold_before hold_after]
foreach before [split [string trim [exec cat $stage_dir/spares_before_timing.rpt]] \n] \
  after [split [string trim [exec cat $stage_dir/spares_after_timing.rpt]] \n] {
  regexp {scene=(\S+) setup_wns=(\S+) .* hold_wns=(\S+)} $before -> scene setup_before hold_before
  regexp {scene=(\S+) setup_wns=(\S+) .* hold_wns=(\S+)} $after -> scene setup_after hold_after
  note [format "%-20s %10s %10s %10s %10s" $scene $setup_before $setup_after $hold_before $hold_after]
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
note "$limits slew, capacitance and fanout violations after the change"

# Compare each endpoint's slack with the start
set losses 0
set failures 0
set largest_loss 0.0
note ""
dict for {key before} $slacks_before {
  if {![dict exists $slacks_after $key]} {
    note "endpoint no longer timed: $key"
    incr failures
    continue
  }
  set after [dict get $slacks_after $key]
  set largest_loss [expr {max($largest_loss, $before - $after)}]
  if {$after < $before - 0.010} {
    note [format "endpoint loses %.1f ps: %s %.4f -> %.4f" [expr {($before - $after) * 1000}] $key $before $after]
    incr losses
  }
  if {$after < 0} {
    incr failures
  }
}
note [format "%d endpoint checks compared, %d lose more than 10 ps, the largest loss is %.1f ps, %d fail or are lost" \
  [dict size $slacks_before] $losses [expr {$largest_loss * 1000}] $failures]
note "run time [expr {[clock seconds] - $started}] s"
close $summary
if {$failures > 0 || $limits > 0} {
  error "spares_eco: $failures endpoint checks fail and $limits limits are broken after the change"
}
