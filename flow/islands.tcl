# Spare cell islands in the base layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set island_report_path $stage_dir/islands.rpt
close [open $island_report_path w]

# Write a line to the log and to the report
proc island_note {text} {
  puts "islands: $text"
  set report [open $::island_report_path a]
  puts $report $text
  close $report
}

# Return a length in um, from database units
proc island_um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# List the island's cells, largest first, with the tie net of each input
# These are the cells and ties of release 1.4. Each tielo net takes at most 8 loads, the fanout limit of the kit.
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
    error "islands: the kit has no $master_name"
  }
  incr island_area [expr {[$master getWidth] * [$master getHeight]}]
}
set island_cell_count [expr {[llength $island_cells] / 3}]

# Size the islands' count from the area budget, a quarter of a percent of the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set budget_share 0.0025
set island_limit [expr {int($budget_share * $core_area / $island_area)}]
island_note [format "core %s x %s um, budget %.0f um2 (%.2f%% of the core), island %.2f um2 in %d cells, at most %d\
  islands" [island_um [$core dx]] [island_um [$core dy]] [expr {$budget_share * $core_area / $dbu / $dbu}] \
  [expr {100 * $budget_share}] [expr {$island_area / double($dbu * $dbu)}] $island_cell_count $island_limit]

# Index the row segments by height
# The floorplan cuts the rows around every macro and its halo, so a box that lies on rows is clear of both.
set island_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend island_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Return whether any row lies in a box
proc island_rows_in {x_min y_min x_max y_max} {
  dict for {y segments} $::island_rows {
    if {$y >= $y_max || $y + $::row_height <= $y_min} {
      continue
    }
    foreach segment $segments {
      lassign $segment left right
      if {$left < $x_max && $right > $x_min} {
        return 1
      }
    }
  }
  return 0
}

# Find the macros
set island_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend island_macros [list [regsub {\.u_macro$} [$inst getName] {}] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax] $inst]
  }
}
island_note "[llength $island_macros] macros, [dict size $island_rows] row heights"

# Find the channels between stacked macros
# A channel holds rows and is at most 200 um high. Channels of one height that meet across a gap narrower than
# 40 um (a row-free slot between abutting macros) are one channel. Unlike release 1.4, a channel that no macro's
# pins face takes islands too: the grid can miss such a gap when its lines fall on the macros on both sides, as it
# missed the update corridor between the signal-value pairs, 436 um from the nearest island at a pitch of 250 um.
set channels {}
foreach lower $island_macros {
  lassign $lower lower_name x0 y0 x1 y1
  foreach upper $island_macros {
    lassign $upper upper_name u0 v0 u1 v1
    set left [expr {max($x0, $u0)}]
    set right [expr {min($x1, $u1)}]
    if {$v0 > $y1 && $v0 - $y1 <= 200 * $dbu && $right > $left && [island_rows_in $left $y1 $right $v0]} {
      lappend channels [list $left $y1 $right $v0 "$lower_name/$upper_name"]
    }
  }
}
set merged {}
foreach channel [lsort -integer -index 0 $channels] {
  lassign $channel left low right high name
  set joined 0
  for {set index 0} {$index < [llength $merged]} {incr index} {
    lassign [lindex $merged $index] m_left m_low m_right m_high m_name
    if {$m_low == $low && $m_high == $high && $left - $m_right < 40 * $dbu} {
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
set channel_pitch [expr {180 * $dbu}]
set channel_points {}
foreach channel $channels {
  lassign $channel left low right high name
  set count [expr {int(ceil(double($right - $left) / $channel_pitch))}]
  set step [expr {($right - $left) / $count}]
  island_note [format "channel %s: x %s to %s um, y %s to %s um, %d islands %s um apart" $name [island_um $left] \
    [island_um $right] [island_um $low] [island_um $high] $count [island_um $step]]
  for {set index 0} {$index < $count} {incr index} {
    lappend channel_points [list [expr {$left + ($index * 2 + 1) * $step / 2}] [expr {($low + $high) / 2}] \
      "channel $name"]
  }
}

# Note where logic cells stand after global placement, in bins of 10 um
set bin [expr {10 * $dbu}]
set logic_bins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    dict set logic_bins [expr {$x / $bin}],[expr {$y / $bin}] 1
  }
}

# Return whether a logic cell stands within half a pitch of a point, in x and in y
proc island_logic_near {x y pitch} {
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
# The grid is centred on the core. A point inside a macro or within 10 um of one is dropped, and so is a point
# with no logic cell within half a pitch, since a spare serves only the logic around it.
proc island_grid_points {pitch} {
  global core island_macros channels dbu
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
      foreach macro $island_macros {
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
      if {!$inside && [island_logic_near $x $y $pitch]} {
        lappend found [list $x $y grid]
      }
    }
  }
  return $found
}

# Take the finest grid pitch, in steps of 10 um, whose islands fit the budget with the channels'
set pitch [expr {200 * $dbu}]
while {[llength [set grid [island_grid_points $pitch]]] + [llength $channel_points] > $island_limit} {
  island_note "grid pitch [island_um $pitch] um: [expr {[llength $grid] + [llength $channel_points]}] islands, over\
    the budget"
  incr pitch [expr {10 * $dbu}]
}
island_note [format "grid pitch %s um: %d grid islands and %d channel islands, %d in all" [island_um $pitch] \
  [llength $grid] [llength $channel_points] [expr {[llength $grid] + [llength $channel_points]}]]
set island_points [concat $grid $channel_points]

# Add points where logic lies far from every point, while the budget allows
# A coarse grid can leave logic beside a macro edge far from every island, where its points fell on the macro or had
# no logic within half a pitch, as the read registers of the east layouts did at 280 um. Each added point goes to
# the logic cell farthest from every point, as long as that cell lies over 300 um away, which leaves room below the
# limit of 360 um for legalization. The pins count as logic, because the tree stage puts a buffer beside each.
set logic_centres {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend logic_centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend logic_centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set cover_limit [expr {300 * $dbu}]
while {[llength $island_points] < $island_limit} {
  set farthest {0 0 0}
  foreach {x y} $logic_centres {
    set nearest ""
    foreach point $island_points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $farthest 0]} {
      set farthest [list $nearest $x $y]
    }
  }
  lassign $farthest distance x y
  if {$distance <= $cover_limit} {
    break
  }
  island_note [format "cover point at (%s, %s) um, %s um from every other point" [island_um $x] [island_um $y] \
    [island_um $distance]]
  lappend island_points [list $x $y cover]
}
set island_points [lsort -integer -index 0 $island_points]
set island_points [lsort -integer -index 1 $island_points]

# Deal the island's cells over two rows, each to the shorter row
set island_layout {{} {}}
set row_widths {0 0}
foreach {kind master_name pins} $island_cells {
  set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0] ? 1 : 0}]
  lset island_layout $row [concat [lindex $island_layout $row] [list [list $kind $master_name $pins]]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [[[ord::get_db] findMaster $master_name] getWidth]}]
}
set island_width [tcl::mathfunc::max {*}$row_widths]
island_note "island of [island_um $island_width] x [island_um [expr {2 * $row_height}]] um on two rows"

# Keep the islands off the rows that each macro's read registers take at its pin edge, and off fixed cells
set island_obstacles {}
foreach macro $island_macros {
  set inst [lindex $macro 5]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box xMax] "" ""] x_low x_high y_low y_high
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [[$register getMaster] getName] ne $scan_flop_master} {
        continue
      }
      set register_box [$register getBBox]
      set x_low [expr {min($x_low, [$register_box xMin])}]
      set x_high [expr {max($x_high, [$register_box xMax])}]
      set y_low [expr {$y_low eq "" ? [$register_box yMin] : min($y_low, [$register_box yMin])}]
      set y_high [expr {$y_high eq "" ? [$register_box yMax] : max($y_high, [$register_box yMax])}]
    }
  }
  if {$y_low ne ""} {
    lappend island_obstacles [list $x_low $y_low $x_high $y_high]
  }
}
set read_bands [llength $island_obstacles]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend island_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend island_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
island_note "[llength $island_obstacles] keep-outs: $read_bands read register bands, the rest fixed cells and\
  placement blockages"

# Return the row segment at a height that holds a span, as its orientation, or nothing
proc island_segment_orient {y left right} {
  if {![dict exists $::island_rows $y]} {
    return ""
  }
  foreach segment [dict get $::island_rows $y] {
    lassign $segment x0 x1 orient
    if {$x0 <= $left && $x1 >= $right} {
      return $orient
    }
  }
  return ""
}

# Return whether a box meets a keep-out
proc island_blocked {x0 y0 x1 y1} {
  foreach box $::island_obstacles {
    lassign $box b0 c0 b1 c1
    if {$x0 < $b1 && $x1 > $b0 && $y0 < $c1 && $y1 > $c0} {
      return 1
    }
  }
  return 0
}

# Return the lower-left corner of the free two-row slot nearest a point, as {x y cost}, or nothing
# Left edges are tried in steps of four sites, first within 60 um of the point, then within 250 um.
proc island_slot {x y} {
  global island_rows row_height site_width island_width
  set step [expr {4 * $site_width}]
  foreach search [list [expr {60 * $::dbu}] [expr {250 * $::dbu}]] {
    set candidates {}
    dict for {row_y segments} $island_rows {
      set centre_y [expr {$row_y + $row_height}]
      if {abs($centre_y - $y) > $search || ![dict exists $island_rows [expr {$row_y + $row_height}]]} {
        continue
      }
      foreach segment $segments {
        lassign $segment x0 x1
        set first [expr {max($x0, $x - $search - $island_width / 2)}]
        set first [expr {$x0 + int(ceil(double($first - $x0) / $step)) * $step}]
        set last [expr {min($x1 - $island_width, $x + $search)}]
        for {set left $first} {$left <= $last} {incr left $step} {
          set cost [expr {abs($left + $island_width / 2 - $x) + abs($centre_y - $y)}]
          lappend candidates [list $left $row_y $cost]
        }
      }
    }
    foreach candidate [lsort -integer -index 2 $candidates] {
      lassign $candidate left row_y
      set right [expr {$left + $island_width}]
      if {[island_segment_orient [expr {$row_y + $row_height}] $left $right] ne ""
          && ![island_blocked $left $row_y $right [expr {$row_y + 2 * $row_height}]]} {
        return $candidate
      }
    }
  }
  return ""
}

# Make each island at its point, every input on a tie net of its own island
# The cells are FIRM, so that legalization places the logic around them. The gates, tie cells and tie nets are
# kept from optimization. The flip-flop is not, because a kept flop stops the clock tree builder.
set islands {}
set tie_nets {}
set spare_insts {}
set island_kept [dict create]
foreach point $island_points {
  lassign $point x y place
  set island [format %02d [llength $islands]]
  set slot [island_slot $x $y]
  if {$slot eq ""} {
    error "islands: no free slot within 250 um of ([island_um $x], [island_um $y]) um for island $island"
  }
  lassign $slot left bottom cost
  set kind_counts [dict create]
  set nets [dict create]
  set kept_cells {}
  for {set row 0} {$row < 2} {incr row} {
    set row_y [expr {$bottom + $row * $row_height}]
    set orient [island_segment_orient $row_y $left [expr {$left + $island_width}]]
    set cursor $left
    foreach cell [lindex $island_layout $row] {
      lassign $cell kind master_name pins
      set index [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
      dict set kind_counts $kind [expr {$index + 1}]
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${island}_${kind}_$index]
      foreach {pin tie} $pins {
        if {![dict exists $nets $tie]} {
          set net [odb::dbNet_create $block spare_${island}_$tie]
          dict set nets $tie $net
          lappend tie_nets $net
        }
        [$inst findITerm $pin] connect [dict get $nets $tie]
      }
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      incr cursor [$master getWidth]
      lappend spare_insts $inst
      if {$kind ne "sdfrbp"} {
        lappend kept_cells $inst
      }
    }
  }
  set top [expr {$bottom + 2 * $row_height}]
  lappend island_obstacles [list $left $bottom [expr {$left + $island_width}] $top]
  set centre_x [expr {$left + $island_width / 2}]
  set centre_y [expr {$bottom + $row_height}]
  lappend islands [list $island $centre_x $centre_y $place]
  island_note [format "island %s at (%s, %s) um, %s um from its point, %s" $island [island_um $centre_x] \
    [island_um $centre_y] [island_um [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] $place]
  dict set island_kept $island $kept_cells
}

# Clock the spare flip-flops by the trees to come
# With SPARE_FLOP_CLOCKS set, each island's flip-flop takes its clock pin off the tie net and onto clk_core, so that
# the tree builder puts it in a leaf and balances it with the design's registers. The two islands nearest the
# configuration bridge's clk_cfg registers take a second flip-flop on clk_cfg, with D and scan input on low_2 and
# scan enable on low_1, which leaves eight loads on each. SPARE_CLOCK_PLANT=tied leaves island 00's flip-flop on
# its tie net, and SPARE_CLOCK_PLANT=cfg_core puts the first named island's second flip-flop on clk_core, only to
# see the spare cell map's check fail.
set config_islands {}
set clocked_flops 0
set flop_area 0
if {[info exists ::env(SPARE_FLOP_CLOCKS)] && $::env(SPARE_FLOP_CLOCKS)} {
  set clock_plant [expr {[info exists ::env(SPARE_CLOCK_PLANT)] ? $::env(SPARE_CLOCK_PLANT) : ""}]
  if {$clock_plant ni {"" tied cfg_core}} {
    error "islands: SPARE_CLOCK_PLANT must be tied or cfg_core, not $clock_plant"
  }
  set core_clock [[$block findBTerm clk_core] getNet]
  set config_clock [[$block findBTerm clk_cfg] getNet]

  # Move each island's flip-flop onto clk_core
  foreach island $islands {
    set island_name [lindex $island 0]
    set flop [$block findInst spare_${island_name}_sdfrbp_0]
    if {$clock_plant eq "tied" && $island_name eq "00"} {
      island_note "island 00: flip-flop left on its tie net (planted)"
      continue
    }
    [$flop findITerm CLK] connect $core_clock
    incr clocked_flops
  }

  # Find the centroid of the clk_cfg registers
  set x_sum 0.0
  set y_sum 0.0
  set config_registers 0
  foreach iterm [$config_clock getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      continue
    }
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2}]
    incr config_registers
  }
  if {$config_registers == 0} {
    error "islands: no register on clk_cfg"
  }
  set config_x [expr {$x_sum / $config_registers}]
  set config_y [expr {$y_sum / $config_registers}]
  set config_islands [lrange [lmap entry [lsort -real -index 0 [lmap island $islands {
    lassign $island island_name x y
    list [expr {abs($x - $config_x) + abs($y - $config_y)}] $island_name
  }]] {lindex $entry 1}] 0 1]
  island_note [format "clk_cfg registers: %d, centroid (%s, %s) um" $config_registers [island_um $config_x] \
    [island_um $config_y]]
  island_note "clk_cfg islands: $config_islands"

  # Add the second flip-flop beside each named island
  set flop_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
  set island_width_kept $island_width
  set island_width [$flop_master getWidth]
  foreach island_name $config_islands {
    set centre [lsearch -inline -index 0 $islands $island_name]
    lassign $centre island_name x y
    set slot [island_slot $x $y]
    if {$slot eq ""} {
      error "islands: no free slot for the clk_cfg flip-flop of island $island_name"
    }
    lassign $slot left bottom
    set flop [odb::dbInst_create $block $flop_master spare_${island_name}_sdfrbp_1]
    foreach {pin tie} {D low_2 SCD low_2 SCE low_1 RESET_B high_0} {
      [$flop findITerm $pin] connect [$block findNet spare_${island_name}_$tie]
    }
    set clock [expr {$clock_plant eq "cfg_core" && $island_name eq [lindex $config_islands 0] ? $core_clock : $config_clock}]
    [$flop findITerm CLK] connect $clock
    $flop setOrient [island_segment_orient $bottom $left [expr {$left + $island_width}]]
    $flop setLocation $left $bottom
    $flop setPlacementStatus FIRM
    lappend spare_insts $flop
    lappend island_obstacles [list $left $bottom [expr {$left + $island_width}] [expr {$bottom + $row_height}]]
    incr clocked_flops
    island_note [format "island %s: flip-flop on %s at (%s, %s) um" $island_name [$clock getName] [island_um $left] \
      [island_um $bottom]]
  }
  set island_width $island_width_kept

  # Check the tie nets' loads and the area budget
  foreach net $tie_nets {
    if {[llength [$net getITerms]] - 1 > 8} {
      error "islands: tie net [$net getName] has [expr {[llength [$net getITerms]] - 1}] loads, over 8"
    }
  }
  set flop_area [expr {[llength $config_islands] * [$flop_master getWidth] * [$flop_master getHeight]}]
  if {[llength $islands] * $island_area + $flop_area > $budget_share * $core_area} {
    error "islands: the islands and the clk_cfg flip-flops exceed the area budget"
  }
  island_note [format "%d spare flip-flops on clock nets, %.0f um2 of clk_cfg flip-flops" $clocked_flops \
    [expr {$flop_area / double($dbu * $dbu)}]]

  # Record the count, which every later stage checks
  odb::dbIntProperty_create $block spare_flops $clocked_flops
}

# Connect the supplies, then keep the gates, ties and tie nets
# A kept net takes no new connection, so it is kept only once it is complete.
global_connect
set kept 0
dict for {island cells} $island_kept {
  foreach inst $cells {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
set spare_area [expr {([llength $islands] * $island_area + $flop_area) / double($dbu * $dbu)}]
island_note [format "%d islands (%d channel, %d grid, %d cover) at grid pitch %s um: %d cells, %d kept from\
  optimization with %d tie nets, %.0f um2, %.3f%% of the core" [llength $islands] [llength $channel_points] \
  [llength $grid] [expr {[llength $islands] - [llength $channel_points] - [llength $grid]}] \
  [island_um $pitch] [llength $spare_insts] $kept [llength $tie_nets] $spare_area \
  [expr {100 * $spare_area * $dbu * $dbu / $core_area}]]

# Write the islands for the map and the picture
set island_file [open $stage_dir/islands.txt w]
puts $island_file "# island x_um y_um place"
foreach island $islands {
  lassign $island name x y place
  puts $island_file "$name [island_um $x] [island_um $y] [string map {" " _} $place]"
}
close $island_file

# Measure each logic cell's distance to its nearest island, and fail over 360 um
# The distance is Manhattan, from the cell's centre to the island's, because a fix's wire may cross a macro on
# Metal5. The islands are found by their cells' names, so that the check runs again after legalization.
proc check_island_distance {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {360 * $dbu}]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $boxes $island]} {
      dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $boxes $island] x0 y0 x1 y1
    dict set boxes $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  if {[dict size $boxes] == 0} {
    error "islands: no spare_* cell to measure against"
  }
  set centres {}
  dict for {island box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend centres $island [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
  set worst 0
  set worst_at ""
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [string match sg13g2_fill_* [$master getName]]
        || [$master getName] eq "sg13g2_antennanp"} {
      continue
    }
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach {island island_x island_y} $centres {
      set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $island]
      }
    }
    if {[lindex $nearest 0] > $worst} {
      set worst [lindex $nearest 0]
      set worst_at [list [$inst getName] [lindex $nearest 1] $x $y]
    }
  }
  lassign $worst_at name island x y
  island_note [format "%s: largest distance from a logic cell to its nearest island %s um (%s at (%s, %s) um,\
    island %s), over %d cells of %d islands; limit %s um" $label [island_um $worst] $name [island_um $x] \
    [island_um $y] $island $cells [dict size $boxes] [island_um $limit]]
  if {$worst > $limit} {
    error "islands: a logic cell lies [island_um $worst] um from its nearest island, over [island_um $limit] um"
  }
}

check_island_distance "global placement"
