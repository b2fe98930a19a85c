# Spare cell map of rbs_top

set corners {slow fast}
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/timing.tcl

# Take the settings from the environment
foreach name {FINAL_DIR CHAINS SDC_DIR MODES MAP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare_map: $name is not set"
  }
}
if {$::env(MODES) ne "func"} {
  error "spare_map: the map is made in mode func alone, not '$::env(MODES)'"
}
set final_dir $::env(FINAL_DIR)
set map_path $::env(MAP)
set plant ""
if {[info exists ::env(SPARE_MAP_PLANT)]} {
  set plant $::env(SPARE_MAP_PLANT)
}
if {$plant ni {"" gated full}} {
  error "spare_map: SPARE_MAP_PLANT must be gated or full, not '$plant'"
}

# Take the islands that must offer flip-flops, for a layout whose clock leaves were made for its islands
# SPARE_MAP_REQUIRE_CLOCKS=1 requires a flip-flop on clk_core at every island and on clk_cfg at each island of
# SPARE_MAP_CFG_ISLANDS, and a logic cell no farther than 360 um from its nearest island.
set require_clocks 0
if {[info exists ::env(SPARE_MAP_REQUIRE_CLOCKS)] && $::env(SPARE_MAP_REQUIRE_CLOCKS) ne ""} {
  set require_clocks $::env(SPARE_MAP_REQUIRE_CLOCKS)
}
if {$require_clocks ni {0 1}} {
  error "spare_map: SPARE_MAP_REQUIRE_CLOCKS must be 0 or 1, not '$require_clocks'"
}
set config_islands ""
if {[info exists ::env(SPARE_MAP_CFG_ISLANDS)]} {
  set config_islands $::env(SPARE_MAP_CFG_ISLANDS)
}
if {$require_clocks && [llength $config_islands] == 0} {
  error "spare_map: SPARE_MAP_REQUIRE_CLOCKS=1 needs the islands named for clk_cfg in SPARE_MAP_CFG_ISLANDS"
}

# Take the islands' own clocks, for a layout whose spare flip-flops are sinks of the trees
# With SPARE_MAP_OWN_CLOCKS=1 each island's clock entry is the leaf that its own flip-flop sits on, with the arrival
# at that flip-flop's clock pin, and a flip-flop's clock pin does not count as taken into use.
set own_clocks 0
if {[info exists ::env(SPARE_MAP_OWN_CLOCKS)] && $::env(SPARE_MAP_OWN_CLOCKS) ne ""} {
  set own_clocks $::env(SPARE_MAP_OWN_CLOCKS)
}
if {$own_clocks ni {0 1}} {
  error "spare_map: SPARE_MAP_OWN_CLOCKS must be 0 or 1, not '$own_clocks'"
}
if {$own_clocks && !$require_clocks} {
  error "spare_map: SPARE_MAP_OWN_CLOCKS=1 needs SPARE_MAP_REQUIRE_CLOCKS=1"
}

# Set the limits of the listed nets
# A clock branch of 150 um is about 36 fF on Metal4, twice the clock pins of seven flops, so none reaches farther.
# The kit's fanout limit is 8, and the spare flop adds a load to every net it takes.
set reach 150.0
set load_limit 7
set clock_roots {clk_core clk_cfg}
set reset_syncs {clk_core u_core_reset clk_cfg u_cfg_reset}

# Remove any earlier map, so that a failed run leaves none behind
file delete -force $map_path $map_path.unchecked
file mkdir [file dirname $map_path]

# Read the final design, the functional constraints and the parasitics
puts "spare_map: reading $final_dir/rbs_top.odb"
read_db $final_dir/rbs_top.odb
set_wire_values
read_modes_with_trees func $::env(SDC_DIR)
read_scene_spefs $final_dir rbs_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_period [get_property [get_clocks clk_core] period]
puts "spare_map: scenes [scene_names], clk_core period [format %.3f $core_period] ns"

# Compare the grade with the final stage's constraints, since GRADE selects the periods
if {[file readable $final_dir/rbs_top.sdc]} {
  set sdc_file [open $final_dir/rbs_top.sdc]
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {![regexp -line {^create_clock -name clk_core -period ([0-9.]+)} $sdc_text -> final_period]} {
    error "spare_map: $final_dir/rbs_top.sdc creates no clk_core"
  }
  if {abs($final_period - $core_period) > 0.001} {
    error "spare_map: clk_core period [format %.3f $core_period] ns, but $final_period ns in\
      $final_dir/rbs_top.sdc (set GRADE)"
  }
} else {
  puts "spare_map: no $final_dir/rbs_top.sdc, so the grade of GRADE is not compared with the final stage"
}

# Collect the masters of the edge-triggered registers
set flop_masters [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set flop_masters [get_property $cell ref_name] 1
}

# Return the class of a master from its Liberty cell: buffer, inverter, gate, flop, macro or other
proc cell_class {master} {
  global cell_classes flop_masters
  set name [$master getName]
  if {[info exists cell_classes($name)]} {
    return $cell_classes($name)
  }
  set cell [sta::find_liberty_cell $name]
  if {[$master isBlock]} {
    set class macro
  } elseif {$cell eq "" || $cell eq "NULL"} {
    set class other
  } elseif {[get_property $cell is_buffer]} {
    set class buffer
  } elseif {[get_property $cell is_inverter]} {
    set class inverter
  } elseif {[get_property $cell is_clock_gate]} {
    set class gate
  } elseif {[dict exists $flop_masters $name]} {
    set class flop
  } else {
    set class other
  }
  set cell_classes($name) $class
  return $class
}

# Tell whether a pin is the clock pin of a flop, or, with any_clock, the clock pin of any cell
proc is_clock_pin {iterm {any_clock 0}} {
  global clock_pins
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {![info exists clock_pins($key)]} {
    set port ""
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "" && $cell ne "NULL"} {
      set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    }
    if {$port eq "" || $port eq "NULL"} {
      set clock_pins($key) {0 0}
    } else {
      set clock_pins($key) [list [get_property $port is_clock] [get_property $port is_register_clock]]
    }
  }
  lassign $clock_pins($key) clock register
  if {$any_clock} {
    return $clock
  }
  return [expr {$register && [cell_class $master] eq "flop"}]
}

# Return the input pins on a net
proc net_loads {net} {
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
proc load_count {net} {
  set count [llength [net_loads $net]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count
    }
  }
  return $count
}

# Tell whether a net drives a flop clock pin
proc drives_flop_clock {net} {
  foreach iterm [net_loads $net] {
    if {[is_clock_pin $iterm]} {
      return 1
    }
  }
  return 0
}

# Return the output pin of an instance that carries a signal
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Return the pin positions of a net in um, drivers and loads alike
proc pin_points {net} {
  global dbu
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return $points
}

# Return the Manhattan distance in um from a point to the nearest of a list of points
proc nearest_point {points x y} {
  set best ""
  foreach {px py} $points {
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Return the centre of an instance in um
proc instance_point {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Walk forward from a net through buffers and inverters, and through clock gates by their clock pins if asked
# The dict gives every net reached with its inversion parity and the number of gates passed.
proc walk_forward {root pass_gates} {
  set reached [dict create $root {parity 0 gates 0}]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set parity [dict get $reached $net parity]
    set gates [dict get $reached $net gates]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set class [cell_class [$inst getMaster]]
      if {$class eq "gate" && (!$pass_gates || ![is_clock_pin $iterm 1])} {
        continue
      }
      if {$class ni {buffer inverter gate}} {
        continue
      }
      set output [output_pin $inst]
      if {$output eq ""} {
        continue
      }
      set next [$output getNet]
      if {[dict exists $reached $next]} {
        continue
      }
      dict set reached $next parity [expr {$class eq "inverter" ? 1 - $parity : $parity}]
      dict set reached $next gates [expr {$class eq "gate" ? $gates + 1 : $gates}]
      lappend queue $next
    }
  }
  return $reached
}

# Walk backward from a net's driver through buffers, inverters and clock gates
# The dict gives where the walk ends (port, cell or none) and its name, the instance, the parity and the gates passed.
proc walk_back {net} {
  set parity 0
  set gates {}
  for {set step 0} {$step < 200} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [dict create end port name [$bterm getName] instance "" parity $parity gates $gates]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return [dict create end none name [$net getName] instance "" parity $parity gates $gates]
    }
    set inst [$driver getInst]
    set class [cell_class [$inst getMaster]]
    if {$class ni {buffer inverter gate}} {
      return [dict create end cell name [$inst getName] instance $inst parity $parity gates $gates]
    }
    if {$class eq "inverter"} {
      set parity [expr {1 - $parity}]
    }
    if {$class eq "gate"} {
      lappend gates "[$inst getName] ([[$inst getMaster] getName])"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$class ne "gate" || [is_clock_pin $iterm 1]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return [dict create end none name [$inst getName] instance $inst parity $parity gates $gates]
    }
    set net [$input getNet]
  }
  return [dict create end none name [$net getName] instance "" parity $parity gates $gates]
}

# Find the islands from the spare cells, or from the stand-in points
set islands [dict create]
set spare_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(\d\d)_([a-z0-9]+)_(\d+)$} $name -> island kind index]} {
    error "spare_map: spare cell $name is not named spare_ISLAND_KIND_INDEX"
  }
  if {![regexp "^sg13g2_${kind}(_\\d+)?\$" [[$inst getMaster] getName]]} {
    error "spare_map: spare cell $name is a [[$inst getMaster] getName], not of kind $kind"
  }
  lappend spare_cells [list $island $kind $index $inst]
  dict lappend islands $island $inst
}
set spare_cells [lsort -command {apply {{a b} {
  foreach field {0 1} {
    set order [string compare [lindex $a $field] [lindex $b $field]]
    if {$order != 0} {
      return $order
    }
  }
  return [expr {[lindex $a 2] - [lindex $b 2]}]
}}} $spare_cells]
set centres [dict create]
set island_source "spare cells"
if {[llength $spare_cells] > 0} {
  if {[info exists ::env(SPARE_MAP_POINTS)] && $::env(SPARE_MAP_POINTS) ne ""} {
    puts "spare_map: the database holds spare cells, so SPARE_MAP_POINTS is ignored"
  }
  foreach island [lsort [dict keys $islands]] {
    set x_low ""
    foreach inst [dict get $islands $island] {
      set box [$inst getBBox]
      if {$x_low eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
      }
      set x_low [expr {min($x_low, [$box xMin])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_high [expr {max($y_high, [$box yMax])}]
    }
    dict set centres $island [list [expr {($x_low + $x_high) / 2.0 / $dbu}] [expr {($y_low + $y_high) / 2.0 / $dbu}]]
  }
} elseif {[info exists ::env(SPARE_MAP_POINTS)] && $::env(SPARE_MAP_POINTS) ne ""} {
  set island_source "SPARE_MAP_POINTS, the database holding no spare cells"
  set index 0
  foreach point $::env(SPARE_MAP_POINTS) {
    if {![regexp {^([-0-9.]+),([-0-9.]+)$} $point -> x y] || ![string is double -strict $x]
        || ![string is double -strict $y]} {
      error "spare_map: SPARE_MAP_POINTS entry '$point' is not x,y in um"
    }
    dict set centres [format %02d $index] [list $x $y]
    incr index
  }
} else {
  error "spare_map: no spare_* cell in $final_dir/rbs_top.odb and no SPARE_MAP_POINTS"
}
puts "spare_map: [dict size $centres] islands from $island_source, [llength $spare_cells] spare cells"

# Describe each spare cell and its tie nets
# A spare input on a net that no tie cell drives has been taken into use, so its island's flop is not offered.
set cell_rows {}
set free_flops [dict create]
set island_flops [dict create]
foreach entry $spare_cells {
  lassign $entry island kind index inst
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set pins {}
  set in_use 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set io [$mterm getIoType]
    if {$io eq "INPUT" || ($kind in {tielo tiehi} && $io eq "OUTPUT")} {
      set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
      lappend pins "[$mterm getName]=$net_name"
      if {$io eq "INPUT" && !($own_clocks && [cell_class $master] eq "flop" && [$mterm getName] eq "CLK")} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set in_use 1
        }
      }
    }
  }
  set pins [lsort $pins]
  if {$in_use} {
    puts "spare_map: [$inst getName] has an input off its tie nets and is counted as in use"
  }
  if {[cell_class $master] eq "flop" && !$in_use} {
    dict set free_flops $island [$inst getName]
    dict lappend island_flops $island $inst
  }
  lappend cell_rows [list [$inst getName] [$master getName] [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] [expr {$in_use ? "in use" : "spare"}] [join $pins " "]]
}

# Sort the leaves of each clock tree: allowed, behind a gate, or ungated with too many loads
foreach root $clock_roots {
  set tree [walk_forward [[$block findBTerm $root] getNet] 1]
  foreach group {allowed gated full} {
    set leaves($root,$group) [dict create]
  }
  dict for {net state} $tree {
    if {[dict get $state parity] != 0 || ![drives_flop_clock $net]} {
      continue
    }
    set loads [load_count $net]
    if {[dict get $state gates] > 0} {
      set group [expr {$loads <= $load_limit ? "gated" : ""}]
    } else {
      set group [expr {$loads <= $load_limit ? "allowed" : "full"}]
    }
    if {$group ne ""} {
      dict set leaves($root,$group) $net [pin_points $net]
    }
  }
  set tree_of($root) $tree
  puts "spare_map: $root tree of [dict size $tree] nets, leaves: [dict size $leaves($root,allowed)] allowed,\
    [dict size $leaves($root,gated)] behind clock gates, [dict size $leaves($root,full)] ungated with more than\
    $load_limit loads"
  if {[dict size $leaves($root,allowed)] == 0} {
    error "spare_map: no allowed leaf found on $root"
  }
}

# Find each synchronized reset by tracing its synchronizer
# The last stage is the synchronizer's flop whose output reaches no other of its flops. Its output passes the test
# mode selection, and the first cell beyond the buffers whose own tree reaches reset pins is taken as the output.
set reset_nets [dict create]
foreach {domain sync} $reset_syncs {
  set stages {}
  foreach inst [$block getInsts] {
    if {[string first "$sync." [$inst getName]] == 0 && [cell_class [$inst getMaster]] eq "flop"} {
      lappend stages $inst
    }
  }
  set last ""
  foreach inst $stages {
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set feeds_stage 0
    foreach iterm [net_loads [$output getNet]] {
      if {[lsearch -exact $stages [$iterm getInst]] >= 0 && [[$iterm getMTerm] getName] eq "D"} {
        set feeds_stage 1
      }
    }
    if {!$feeds_stage} {
      lappend last $inst
    }
  }
  if {[llength $stages] == 0 || [llength $last] != 1} {
    error "spare_map: $sync has [llength $stages] flops and [llength $last] last stages, not exactly one"
  }
  set best ""
  set best_pins 0
  dict for {net state} [walk_forward [[$last findITerm Q] getNet] 0] {
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[cell_class [$inst getMaster]] ne "other" || [output_pin $inst] eq ""} {
        continue
      }
      set reset_pins 0
      dict for {tree_net tree_state} [walk_forward [[output_pin $inst] getNet] 0] {
        foreach load [net_loads $tree_net] {
          if {[[$load getMTerm] getName] eq "RESET_B"} {
            incr reset_pins
          }
        }
      }
      if {$reset_pins > $best_pins} {
        set best $inst
        set best_pins $reset_pins
      }
    }
  }
  if {$best eq ""} {
    error "spare_map: no cell after [$last getName] reaches a reset pin"
  }
  set reset_root($domain) $best
  set reset_sync($domain) $sync
  set tree [walk_forward [[output_pin $best] getNet] 0]
  dict for {net state} $tree {
    if {[dict get $state parity] == 0 && [load_count $net] <= $load_limit} {
      dict set reset_nets $domain $net [pin_points $net]
    }
  }
  puts "spare_map: $sync output [$best getName] ([[$best getMaster] getName]) reaches $best_pins reset pins on\
    [dict size $tree] nets, [dict size [dict get $reset_nets $domain]] with $load_limit loads or fewer"
}

# Find the scan enable tree
set scan_nets [dict create]
set tree [walk_forward [[$block findBTerm scan_en] getNet] 0]
dict for {net state} $tree {
  if {[dict get $state parity] == 0 && [load_count $net] <= $load_limit} {
    dict set scan_nets $net [pin_points $net]
  }
}
puts "spare_map: scan_en tree of [dict size $tree] nets, [dict size $scan_nets] with $load_limit loads or fewer"
if {[dict size $scan_nets] == 0} {
  error "spare_map: no scan_en net with $load_limit loads or fewer"
}

# Find the chain links: consecutive flops of one root, the first one's Q net on the second one's SCD
# Links with a hold buffer or a lockup latch between the two flops are left out.
set chain_file [open $::env(CHAINS)]
set chain_lines [split [read $chain_file] \n]
close $chain_file
set links [dict create]
set previous ""
set chain_count 0
foreach line $chain_lines {
  if {[regexp {^chain \d+ } $line]} {
    incr chain_count
    set previous ""
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$chain_count == 0} {
    error "spare_map: $::env(CHAINS) names $name before any chain"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_map: chain member $name is not in the database"
  }
  if {[cell_class [$inst getMaster]] ne "flop" || [$inst findITerm SCD] eq "NULL"} {
    set previous ""
    continue
  }
  if {$previous ne ""} {
    set link_net [[$previous findITerm Q] getNet]
    set clock_first [[$previous findITerm CLK] getNet]
    set clock_second [[$inst findITerm CLK] getNet]
    if {$link_net ne "NULL" && $link_net eq [[$inst findITerm SCD] getNet]} {
      foreach root $clock_roots {
        if {[dict exists $tree_of($root) $clock_first] && [dict exists $tree_of($root) $clock_second]} {
          dict lappend links $root [list $previous $inst $link_net [instance_point $previous] [instance_point $inst]]
        }
      }
    }
  }
  set previous $inst
}
if {$chain_count == 0} {
  error "spare_map: no chain in $::env(CHAINS)"
}
foreach root $clock_roots {
  if {![dict exists $links $root]} {
    error "spare_map: no chain link between two flops of $root"
  }
  puts "spare_map: [llength [dict get $links $root]] chain links on $root in $chain_count chains"
}

# Return the net of a dict of nets and their pin points nearest to a point, as {net distance}
proc nearest_net {candidates x y} {
  set best ""
  set best_distance ""
  dict for {net points} $candidates {
    set distance [nearest_point $points $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Return the clock arrival at the flop clock pin of a net nearest a point, at each corner
proc leaf_arrivals {net x y} {
  set best ""
  foreach iterm [net_loads $net] {
    if {![is_clock_pin $iterm]} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    set distance [expr {abs($px / $::dbu - $x) + abs($py / $::dbu - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  set name "[[$best getInst] getName]/[[$best getMTerm] getName]"
  return [list $name [clock_arrival $name func_slow] [clock_arrival $name func_fast]]
}

# Return an island's own flip-flop on a clock root, as {net distance pin slow fast}, or nothing
# The flip-flop's clock net must lead back to the root's port through buffers alone.
proc own_clock {island root x y} {
  if {![dict exists $::island_flops $island]} {
    return ""
  }
  foreach flop [dict get $::island_flops $island] {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set back [walk_back $net]
    if {[dict get $back end] ne "port" || [dict get $back name] ne $root || [dict get $back parity] != 0
        || [llength [dict get $back gates]] > 0} {
      continue
    }
    set pin "[$flop getName]/CLK"
    return [list $net [nearest_point [pin_points $net] $x $y] $pin [clock_arrival $pin func_slow] \
      [clock_arrival $pin func_fast]]
  }
  return ""
}

# Pick the nets of each island
set items [dict create]
dict for {island centre} $centres {
  lassign $centre x y
  foreach root $clock_roots {
    if {$own_clocks} {
      set own [own_clock $island $root $x $y]
      if {$own eq ""} {
        dict set items $island $root [dict create kind none root $root distance 0.0]
      } else {
        lassign $own net distance pin slow fast
        dict set items $island $root [dict create kind clock root $root net $net distance $distance \
          loads [load_count $net] slow $slow fast $fast pin $pin own 1]
      }
      continue
    }
    lassign [nearest_net $leaves($root,allowed) $x $y] net distance
    if {$net ne "" && $distance <= $reach} {
      lassign [leaf_arrivals $net $x $y] pin slow fast
      dict set items $island $root [dict create kind clock root $root net $net distance $distance \
        loads [load_count $net] slow $slow fast $fast pin $pin]
    } else {
      dict set items $island $root [dict create kind none root $root distance $distance]
    }
  }
  foreach {domain sync} $reset_syncs {
    lassign [nearest_net [dict get $reset_nets $domain] $x $y] net distance
    dict set items $island "$domain reset" [dict create kind reset root $domain net $net distance $distance \
      loads [load_count $net]]
  }
  lassign [nearest_net $scan_nets $x $y] net distance
  dict set items $island scan_en [dict create kind scan root scan_en net $net distance $distance \
    loads [load_count $net]]
  foreach root $clock_roots {
    set best ""
    foreach link [dict get $links $root] {
      lassign $link first second net first_point second_point
      set distance [expr {min([nearest_point $first_point $x $y], [nearest_point $second_point $x $y])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $link
        set best_distance $distance
      }
    }
    lassign $best first second net
    dict set items $island "$root link" [dict create kind link root $root net $net distance $best_distance \
      loads [load_count $net] first $first second $second]
  }
}

# Plant a failure on the first island's clk_core entry when asked
# gated takes the nearest leaf behind a clock gate and full the nearest ungated leaf with more than the load limit.
if {$plant ne ""} {
  set island [lindex [dict keys $centres] 0]
  lassign [dict get $centres $island] x y
  lassign [nearest_net $leaves(clk_core,$plant) $x $y] net distance
  if {$net eq ""} {
    error "spare_map: no clk_core leaf to plant as $plant"
  }
  lassign [leaf_arrivals $net $x $y] pin slow fast
  dict set items $island clk_core [dict create kind clock root clk_core net $net distance $distance \
    loads [load_count $net] slow $slow fast $fast pin $pin]
  puts "spare_map: planted $plant net [$net getName] as clk_core of island $island"
}

# Decide which islands offer a flip-flop
set offers [dict create]
set farthest 0.0
set farthest_at "none"
dict for {island centre} $centres {
  set clocks {}
  foreach root $clock_roots {
    set item [dict get $items $island $root]
    if {[dict get $item kind] eq "clock"} {
      lappend clocks $root
      if {[dict get $item distance] > $farthest} {
        set farthest [dict get $item distance]
        set farthest_at "island $island, $root"
      }
    }
  }
  if {$island_source eq "spare cells" && ![dict exists $free_flops $island]} {
    set clocks {}
  }
  dict set offers $island $clocks
}

# Return the rows of a table as lines of fixed-width columns
proc table_lines {header rows} {
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
  }
  set lines {}
  foreach row [concat [list $header] $rows] {
    set cells [lmap width [lrange $widths 0 end-1] value [lrange $row 0 end-1] {format "%-*s" $width $value}]
    lappend lines [string trimright [join [concat $cells [list [lindex $row end]]] "  "]]
  }
  return $lines
}

# Write the map under a temporary name
set island_rows {}
dict for {island centre} $centres {
  lassign $centre x y
  set clocks [dict get $offers $island]
  if {[llength $clocks] > 0} {
    set offer [list [join $clocks { and }] ""]
  } elseif {$island_source eq "spare cells" && ![dict exists $free_flops $island]} {
    set offer {none "no free spare flop"}
  } else {
    set offer [list none "no allowed leaf within [format %.0f $reach] um"]
  }
  lappend island_rows [list $island [format %.2f $x] [format %.2f $y] flip-flop [lindex $offer 0] - - - - \
    [lindex $offer 1]]
  dict for {label item} [dict get $items $island] {
    set distance [format %.1f [dict get $item distance]]
    switch [dict get $item kind] {
      none {
        if {$own_clocks} {
          lappend island_rows [list $island "" "" $label "none" - - - - "no spare flip-flop on this clock"]
        } else {
          lappend island_rows [list $island "" "" $label "none within [format %.0f $reach] um" - $distance - - \
            "nearest allowed leaf lies farther"]
        }
      }
      clock {
        lappend island_rows [list $island "" "" $label [[dict get $item net] getName] [dict get $item loads] $distance \
          [format %.3f [dict get $item slow]] [format %.3f [dict get $item fast]] "arrival at [dict get $item pin]"]
      }
      link {
        lappend island_rows [list $island "" "" $label [[dict get $item net] getName] [dict get $item loads] $distance \
          - - "[[dict get $item first] getName] Q to [[dict get $item second] getName] SCD"]
      }
      default {
        lappend island_rows [list $island "" "" $label [[dict get $item net] getName] [dict get $item loads] $distance \
          - - ""]
      }
    }
  }
}
set map [open $map_path.unchecked w]
puts $map "Spare cell map of rbs_top, clk_core period [format %.3f $core_period] ns\
  ([format %.0f [expr {1000.0 / $core_period}]] MHz grade)"
puts $map ""
puts $map "Database: $final_dir/rbs_top.odb"
puts $map "Timing: mode func at slow and fast, with the clock trees and the parasitics of $final_dir"
puts $map "Scan chains: $::env(CHAINS)"
puts $map "Islands: from $island_source"
puts $map ""
puts $map "Islands"
puts $map "The centre of an island is that of the bounding box of its cells, and every distance runs in um"
puts $map "from the centre to the nearest pin of the net. Each net is the nearest of its kind. A clock net drives"
puts $map "flop clock pins, has no clock gate between it and its root port, has at most $load_limit loads and lies"
puts $map "within [format %.0f $reach] um. Reset and scan_en nets have at most $load_limit loads. Arrivals are those of\
  the rising"
puts $map "clock edge (late, in ns) at the leaf's flop clock pin nearest the centre. A chain link is a pair of"
puts $map "consecutive flops of one scan chain on the same clock. Its net runs from the first flop's Q to the"
puts $map "second flop's SCD, and its distance is measured to the nearer flop."
if {$own_clocks} {
  puts $map "Each spare flip-flop is a sink of its clock tree. An island's clock net is the leaf that its own"
  puts $map "flip-flop sits on, with at most [expr {$load_limit + 1}] loads counting the flip-flop, and the arrival is\
    that of the flip-flop's"
  puts $map "clock pin. A fix wires D, reset, scan input and scan enable, and leaves the clock as it is."
}
if {$require_clocks} {
  puts $map "Every island offers a flip-flop on clk_core, and islands [join $config_islands {, }] on clk_cfg too."
}
puts $map ""
set header {Island "X (um)" "Y (um)" Item Net Loads Distance "Slow (ns)" "Fast (ns)" Remark}
foreach line [table_lines $header $island_rows] {
  puts $map $line
}
puts $map ""
puts $map "Spare cells"
puts $map "Locations are the lower-left corners in um. Pins give the tie net on each input, or the net that a tie cell"
puts $map "drives. A cell with an input on any other net is marked in use."
puts $map ""
foreach line [table_lines {Instance Cell "X (um)" "Y (um)" Orient State Pins} $cell_rows] {
  puts $map $line
}
if {[llength $cell_rows] == 0} {
  puts $map "(none in the database)"
}
close $map
puts "spare_map: wrote $map_path.unchecked"

# Check every listed net again by walking back from its driver
set failures {}
set checked 0
dict for {island entries} $items {
  dict for {label item} $entries {
    set kind [dict get $item kind]
    if {$kind eq "none"} {
      continue
    }
    incr checked
    set net [dict get $item net]
    set where "island $island $label net [$net getName]"
    set loads [load_count $net]
    set limit [expr {[dict exists $item own] ? $load_limit + 1 : $load_limit}]
    if {$loads > $limit} {
      lappend failures "$where has $loads loads, more than $limit"
    }
    if {$kind eq "link"} {
      set first [dict get $item first]
      set second [dict get $item second]
      if {[[$first findITerm Q] getNet] ne $net || [[$second findITerm SCD] getNet] ne $net} {
        lappend failures "$where does not join [$first getName] Q to [$second getName] SCD"
      }
      foreach flop [list $first $second] {
        set back [walk_back [[$flop findITerm CLK] getNet]]
        if {[dict get $back end] ne "port" || [dict get $back name] ne [dict get $item root]} {
          lappend failures "$where: clock of [$flop getName] comes from [dict get $back name],\
            not [dict get $item root]"
        }
      }
      continue
    }
    set back [walk_back $net]
    if {[dict get $back parity] != 0} {
      lappend failures "$where is inverted from its root"
    }
    if {[llength [dict get $back gates]] > 0} {
      lappend failures "$where lies behind clock gate [join [dict get $back gates] {, }]"
    }
    switch $kind {
      clock - scan {
        if {[dict get $back end] ne "port" || [dict get $back name] ne [dict get $item root]} {
          lappend failures "$where comes from [dict get $back end] [dict get $back name],\
            not port [dict get $item root]"
        }
      }
      reset {
        set root $reset_root([dict get $item root])
        set sync $reset_sync([dict get $item root])
        set from_sync 0
        if {[dict get $back instance] eq $root} {
          foreach iterm [$root getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
              continue
            }
            set source [walk_back [$iterm getNet]]
            if {[dict get $source end] eq "cell" && [string first "$sync." [dict get $source name]] == 0} {
              set from_sync 1
            }
          }
        }
        if {!$from_sync} {
          lappend failures "$where comes from [dict get $back end] [dict get $back name], not the output of $sync"
        }
      }
    }
    if {$kind eq "clock"} {
      if {![drives_flop_clock $net]} {
        lappend failures "$where drives no flop clock pin"
      }
      if {![string is double -strict [dict get $item slow]] || ![string is double -strict [dict get $item fast]]} {
        lappend failures "$where has no clock arrival at [dict get $item pin]"
      }
    }
  }
}
puts "spare_map: checked $checked nets, [llength $failures] failures"

# Check the flip-flops that every island must offer, and each logic cell's distance to its nearest island
# The distance is Manhattan, from the cell's centre to the island's. Fill, antenna diodes and spares are not logic.
if {$require_clocks} {
  foreach island $config_islands {
    if {![dict exists $offers $island]} {
      lappend failures "island $island of SPARE_MAP_CFG_ISLANDS is not in the design"
    } elseif {"clk_cfg" ni [dict get $offers $island]} {
      lappend failures "island $island offers no flip-flop on clk_cfg"
    }
  }
  dict for {island clocks} $offers {
    if {"clk_core" ni $clocks} {
      lappend failures "island $island offers no flip-flop on clk_core"
    }
  }
  if {$own_clocks} {
    foreach {island flops} $island_flops {
      foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        set back [expr {$net eq "NULL" ? [dict create end none name open gates {} parity 0] : [walk_back $net]}]
        if {[dict get $back end] ne "port" || [dict get $back name] ni $clock_roots || [llength [dict get $back gates]] > 0} {
          lappend failures "[$flop getName] is clocked from [dict get $back end] [dict get $back name], not by an\
            ungated leaf of a clock port"
        }
      }
    }
  }
  set worst 0.0
  set worst_at ""
  set logic_cells 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]] || [string match sg13g2_fill_* $master_name]
        || [string match sg13g2_decap_* $master_name] || $master_name eq "sg13g2_antennanp"} {
      continue
    }
    incr logic_cells
    lassign [instance_point $inst] x y
    set nearest ""
    dict for {island centre} $centres {
      lassign $centre island_x island_y
      set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $island]
      }
    }
    if {[lindex $nearest 0] > $worst} {
      set worst [lindex $nearest 0]
      set worst_at "[$inst getName], island [lindex $nearest 1]"
    }
  }
  puts [format "spare_map: largest distance from a logic cell to its nearest island %.1f um (%s), over %d cells" \
    $worst $worst_at $logic_cells]
  if {$logic_cells == 0 || $worst > 360.0} {
    lappend failures [format "a logic cell lies %.1f um from its nearest island, over 360 um (%s)" $worst $worst_at]
  }
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "spare_map: FAIL $failure"
  }
  file delete -force $map_path.unchecked
  error "spare_map: [llength $failures] checks failed, no map written"
}

# Keep the map and report the summary
file rename -force $map_path.unchecked $map_path
set offering 0
dict for {island clocks} $offers {
  if {[llength $clocks] > 0} {
    incr offering
  }
}
puts "spare_map: wrote $map_path"
puts "spare_map: [dict size $centres] islands, $offering offer a flip-flop"
puts "spare_map: largest clock net distance [format %.1f $farthest] um ($farthest_at)"
