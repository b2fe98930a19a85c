# Scan flops and chains

set scan_flop_master sg13g2_sdfrbp_1
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set clock_gate_master sg13g2_slgcp_1
set scan_chain_count 8

# Tell whether a master is a flop that scan replaces
proc is_scan_candidate {master} {
  return [string match sg13g2_dfrbp* [$master getName]]
}

# Return the registers of one clock as a set of database instances
proc registers_of_clock {clock_name} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    dict set found [$block findInst [get_full_name $cell]] 1
  }
  return $found
}

# Swap every flop but those of the test clock for the scan flop
# The new instance keeps the name, so that registers still pair with the RTL. Scan data stays open until
# the chains are stitched by place, and scan enable goes straight to the port, which repair buffers later.
proc scan_swap_flops {} {
  global scan_flop_master
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_flop_master]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set test_clock_flops [registers_of_clock tck]
  set skipped 0
  set swapped 0
  foreach inst [$block getInsts] {
    if {![is_scan_candidate [$inst getMaster]]} {
      continue
    }
    if {[dict exists $test_clock_flops $inst]} {
      incr skipped
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to $scan_flop_master, $skipped of the test clock left as they are"
}

# Return the value of a tie cell that drives a net, or nothing
proc tie_value {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  switch -glob [[[$driver getInst] getMaster] getName] {
    sg13g2_tielo* {return 0}
    sg13g2_tiehi* {return 1}
  }
  return ""
}

# Return a new gate of a kind on a list of nets, with its output net
proc tie_gate {kind inputs prefix} {
  global tie_gates
  set block [ord::get_db_block]
  set size [llength $inputs]
  set master [expr {$kind eq "inv" ? "sg13g2_inv_1" : "sg13g2_${kind}${size}_1"}]
  incr tie_gates
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_gate_$tie_gates]
  set output [odb::dbNet_create $block ${prefix}_net_$tie_gates]
  foreach net $inputs pin [lrange {A B C D} 0 [expr {$size - 1}]] {
    [$gate findITerm $pin] connect $net
  }
  [$gate findITerm [expr {$kind in {and} ? "X" : "Y"}]] connect $output
  return $output
}

# Observe the tied SRAM inputs by scan
# Synthesis ties every constant macro input to one of two tie cells, and repair would give each pin a tie cell of
# its own that no flop reads. Each macro instead gets its own tie cells, seven pins to a net so that the fanout
# limit of 8 holds with the observing gate, and a gate tree reads all its tie nets into one of its collar's
# observation flops whose input is constant. The tree gives that flop the same constant, so a stuck-at of the
# opposite value on any tie net flips the captured bit. The tie nets are kept from repair.
proc observe_tied_pins {} {
  global tie_gates
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_gates 0
  set tie_nets 0
  set tied_pins 0
  foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }

    # Collect the tied functional pins by value, from west to east
    set tied [dict create 0 {} 1 {}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {^[AB]_(MEN|WEN|REN|ADDR|DIN|BM)\M} [[$iterm getMTerm] getName]]} {
        continue
      }
      set value [tie_value $net]
      if {$value eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend tied $value [list $x $iterm]
      incr tied_pins
    }
    if {[llength [dict get $tied 0]] + [llength [dict get $tied 1]] == 0} {
      continue
    }

    # Find the collar flop with a constant input
    regexp {^u_(\w+)\.u_macro$} [$macro getName] -> unit
    set flop ""
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp "^u_collar_$unit\\.observe\\\[\\d+\\\]" $name] && [[$inst getMaster] isSequential]} {
        set data [[$inst findITerm D] getNet]
        if {$data ne "NULL" && [tie_value $data] ne "" && ($flop eq "" || $name < $flop_name)} {
          set flop $inst
          set flop_name $name
        }
      }
    }
    if {$flop eq ""} {
      error "scan: no observation flop of u_collar_$unit has a constant input for the tied pins of [$macro getName]"
    }
    set constant [tie_value [[$flop findITerm D] getNet]]

    # Give each group of seven pins a tie cell and net
    set prefix u_collar_${unit}_tied
    set ones {}
    set zeros {}
    foreach value {0 1} {
      set pins [lmap entry [lsort -integer -index 0 [dict get $tied $value]] {lindex $entry 1}]
      for {set first 0} {$first < [llength $pins]} {incr first 7} {
        incr tie_nets
        set tie [odb::dbInst_create $block [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] \
          ${prefix}_tie_$tie_nets]
        set net [odb::dbNet_create $block ${prefix}_tie_net_$tie_nets]
        [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        foreach iterm [lrange $pins $first [expr {$first + 6}]] {
          $iterm disconnect
          $iterm connect $net
        }
        lappend [expr {$value ? "ones" : "zeros"}] $net
      }
    }

    set tie_net_list [concat $zeros $ones]

    # Invert the tie-low nets four at a time, so that every tree input is 1
    for {set first 0} {$first < [llength $zeros]} {incr first 4} {
      set chunk [lrange $zeros $first [expr {$first + 3}]]
      lappend ones [tie_gate [expr {[llength $chunk] == 1 ? "inv" : "nor"}] $chunk $prefix]
    }

    # Combine the inputs by AND, the last gate giving the flop its constant
    while {[llength $ones] > 4} {
      set next {}
      for {set first 0} {$first < [llength $ones]} {incr first 4} {
        set chunk [lrange $ones $first [expr {$first + 3}]]
        lappend next [expr {[llength $chunk] == 1 ? $chunk : [tie_gate and $chunk $prefix]}]
      }
      set ones $next
    }
    if {[llength $ones] == 1} {
      set observed [expr {$constant ? [lindex $ones 0] : [tie_gate inv $ones $prefix]}]
    } else {
      set observed [tie_gate [expr {$constant ? "and" : "nand"}] $ones $prefix]
    }
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $observed

    # Keep the tie nets from repair
    foreach net $tie_net_list {
      $net setDoNotTouch 1
    }
  }
  puts "scan: $tied_pins tied SRAM inputs on $tie_nets tie nets, read by $tie_gates gates into observation flops"
}

# Return the net on an output pin, made if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Return the centre of an instance in microns
proc instance_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order units along a band-wise serpentine, downwards or upwards
proc serpentine {units direction band} {
  set rows [dict create]
  foreach unit $units {
    set y [dict get $unit y]
    dict lappend rows [expr {int(floor($y / $band))}] $unit
  }
  set bands [lsort -integer [dict keys $rows]]
  if {$direction eq "down"} {
    set bands [lreverse $bands]
  }
  set ordered {}
  set leftwards 0
  foreach key $bands {
    set sorted [lsort -real -command {apply {{a b} {expr {[dict get $a x] < [dict get $b x] ? -1 : 1}}}} [dict get $rows $key]]
    if {$leftwards} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
    set leftwards [expr {!$leftwards}]
  }
  return $ordered
}

# Split units, sorted along one axis, into a number of parts of nearly equal flop counts
proc split_by_flops {units parts} {
  set total 0
  foreach unit $units {
    incr total [llength [dict get $unit flops]]
  }
  set result {}
  set part {}
  set done 0
  set index 1
  foreach unit $units {
    set size [llength [dict get $unit flops]]
    set target [expr {round($total * $index / double($parts))}]
    if {$index < $parts && [llength $part] > 0 && abs($done + $size - $target) > abs($done - $target)} {
      lappend result $part
      set part {}
      incr index
    }
    lappend part $unit
    incr done $size
  }
  lappend result $part
  return $result
}

# Return the clock gate that drives a clock pin through repeaters, or nothing
proc driving_clock_gate {iterm} {
  global clock_gate_master
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {$master eq $clock_gate_master} {
      return $driver
    }
    if {![string match {sg13g2_[bi][un][fv]_*} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Return the flops behind the SRAMs' read clock gates as a set
# A read gate is a clock gate whose registers take a macro output. Every flop that it clocks is counted, since
# the tree stage delays the gate and with it all of them.
proc read_gated_flops {flops} {
  set gate_of [dict create]
  foreach inst $flops {
    set gate [driving_clock_gate [$inst findITerm CLK]]
    if {$gate ne ""} {
      dict set gate_of $inst $gate
    }
  }

  # Find the gates from the macro outputs
  set read_gates [dict create]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set register [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [dict exists $gate_of $register]} {
          dict set read_gates [dict get $gate_of $register] 1
        }
      }
    }
  }

  set found [dict create]
  dict for {inst gate} $gate_of {
    if {[dict exists $read_gates $gate]} {
      dict set found $inst 1
    }
  }
  puts "scan: [dict size $found] flops behind [dict size $read_gates] SRAM read clock gates"
  if {[dict size $read_gates] == 0} {
    error "scan: no SRAM read clock gate found"
  }
  return $found
}

# Return the names of a unit's flops
proc unit_names {unit} {
  return [join [lmap inst [dict get $unit flops] {string map {\\ {}} [$inst getName]}] {, }]
}

# Move whole units so that no flop behind a read gate starts or ends a chain
# The nearest unit that is clear of the read gates takes the end, from the clk_core units on the same side of the
# clk_cfg group or else from those on its other side, so that the lockup latches stay as they are. A unit whose last
# flop feeds a follower cannot end a chain, which keeps a synchronizer's first stage off the scan output.
proc clear_chain_ends {order chain read_gated follower} {
  set domains [lmap unit $order {dict get $unit domain}]
  set config [lsearch -all -exact $domains clk_cfg]
  set first_config [expr {[llength $config] ? [lindex $config 0] : [llength $order]}]
  set last_config [expr {[llength $config] ? [lindex $config end] : -1}]

  # Clear the scan output end
  set last [lindex [dict get [lindex $order end] flops] end]
  if {[dict exists $read_gated $last]} {
    set found -1
    for {set i [expr {[llength $order] - 2}]} {$i > $last_config} {incr i -1} {
      set flop [lindex [dict get [lindex $order $i] flops] end]
      if {![dict exists $read_gated $flop] && ![dict exists $follower $flop]} {
        set found $i
        break
      }
    }
    # Fall back to a clk_core unit ahead of the clk_cfg group, which keeps the crossings as they are
    for {set i [expr {$first_config - 1}]} {$found < 0 && $i > 0 && $last_config < [llength $order] - 1} {incr i -1} {
      set flop [lindex [dict get [lindex $order $i] flops] end]
      if {![dict exists $read_gated $flop] && ![dict exists $follower $flop]} {
        set found $i
      }
    }
    if {$found < 0} {
      error "scan: chain $chain has no unit clear of the read gates to end on"
    }
    set unit [lindex $order $found]
    set order [concat [lreplace $order $found $found] [list $unit]]
    puts "scan: chain $chain end moved past [expr {[llength $order] - 1 - $found}] units: [unit_names $unit]"
  }

  # Clear the scan input end
  set first [lindex [dict get [lindex $order 0] flops] 0]
  if {[dict exists $read_gated $first]} {
    set found -1
    for {set i 1} {$i < min($first_config, [llength $order] - 1)} {incr i} {
      if {![dict exists $read_gated [lindex [dict get [lindex $order $i] flops] 0]]} {
        set found $i
        break
      }
    }
    # Fall back to a clk_core unit behind the clk_cfg group, which keeps the crossings as they are
    for {set i [expr {$last_config + 1}]} {$found < 0 && $first_config > 0 && $i < [llength $order] - 1} {incr i} {
      if {![dict exists $read_gated [lindex [dict get [lindex $order $i] flops] 0]]} {
        set found $i
      }
    }
    if {$found < 0} {
      error "scan: chain $chain has no unit clear of the read gates to start on"
    }
    set unit [lindex $order $found]
    set order [concat [list $unit] [lreplace $order $found $found]]
    puts "scan: chain $chain start moved past $found units: [unit_names $unit]"
  }
  return $order
}

# Stitch the scan chains by placement
# Flops are taken in units of up to three: a flop whose output feeds only the data pin of one other scan
# flop of its clock is followed by that flop, whose scan input then shares the data net. A synchronizer's
# first stage is such a flop, so no chain ends on it. Longer runs are cut into units, which keeps the
# chain lengths within a few flops of each other. The units are cut into vertical stripes of equal flop counts,
# and each chain runs down the left half of its stripe and back up the right half, so that both ends lie
# towards the north pins. Flops of clk_cfg are kept together in each chain, and a lockup latch, open while
# the launching clock is low, stands wherever the chain passes between the two clock trees. With read_free_ends
# set, no flop behind an SRAM read clock gate starts or ends a chain.
proc scan_stitch_chains {report_file read_free_ends} {
  global scan_flop_master lockup_master tie_high_master scan_chain_count
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Gather the scan flops and their clocks
  # Spare flip-flops (spare_*) stay off the chains while unused, so that a spare with its clock and scan enable
  # tied low never stops a chain from shifting.
  set config_flops [registers_of_clock clk_cfg]
  set domain [dict create]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop_master && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
      if {[dict exists $config_flops $inst]} {
        dict set domain $inst clk_cfg
      } else {
        dict set domain $inst clk_core
      }
    }
  }

  # Link each flop to the one that its output alone feeds
  set follower [dict create]
  set leader [dict create]
  foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $domain $next] && $next ne $inst
        && [dict get $domain $next] eq [dict get $domain $inst] && ![dict exists $leader $next]} {
      dict set follower $inst $next
      dict set leader $next $inst
    }
  }

  # Make the units, breaking any ring of links at an arbitrary flop
  set units {}
  set visited [dict create]
  foreach pass {heads rings} {
    foreach inst $flops {
      if {[dict exists $visited $inst] || ($pass eq "heads" && [dict exists $leader $inst])} {
        continue
      }
      set members {}
      set member $inst
      while {$member ne "" && ![dict exists $visited $member] && [llength $members] < 3} {
        dict set visited $member 1
        lappend members $member
        set member [expr {[dict exists $follower $member] ? [dict get $follower $member] : ""}]
      }
      lassign [instance_centre $inst] x y
      lappend units [dict create flops $members x $x y $y domain [dict get $domain $inst]]
    }
  }
  puts "scan: [llength $flops] scan flops in [llength $units] units"
  if {$read_free_ends ni {0 1}} {
    error "scan: read_free_ends must be 0 or 1, not '$read_free_ends'"
  }
  if {$read_free_ends} {
    set read_gated [read_gated_flops $flops]
  }

  # Cut the units into stripes and order each stripe
  set by_x [lsort -real -command {apply {{a b} {expr {[dict get $a x] < [dict get $b x] ? -1 : 1}}}} $units]
  set chains {}
  foreach stripe [split_by_flops $by_x $scan_chain_count] {
    lassign [split_by_flops $stripe 2] left right
    set order [concat [serpentine $left down 15.12] [serpentine $right up 15.12]]
    set core_units {}
    set config_units {}
    set first_config -1
    foreach unit $order {
      if {[dict get $unit domain] eq "clk_cfg"} {
        if {$first_config < 0} {
          set first_config [llength $core_units]
        }
        lappend config_units $unit
      } else {
        lappend core_units $unit
      }
    }
    if {$first_config >= 0} {
      set order [concat [lrange $core_units 0 [expr {$first_config - 1}]] $config_units [lrange $core_units $first_config end]]
    }
    if {$read_free_ends} {
      set order [clear_chain_ends $order [llength $chains] $read_gated $follower]
    }
    lappend chains $order
  }

  # Take the scan ports of each chain by index
  # The floorplan puts the port pairs in index order from west to east, as the stripes are, so chain i runs from
  # scan_in[i] to scan_out[i] and ends near its own pins.
  set ports_in {}
  set ports_out {}
  for {set i 0} {$i < $scan_chain_count} {incr i} {
    lappend ports_in [$block findBTerm "scan_in\[$i\]"]
    lappend ports_out [$block findBTerm "scan_out\[$i\]"]
  }
  for {set i 1} {$i < $scan_chain_count} {incr i} {
    foreach ports [list $ports_in $ports_out] {
      set west [lindex $ports [expr {$i - 1}]]
      set east [lindex $ports $i]
      if {[[$west getBBox] xMin] >= [[$east getBBox] xMin]} {
        error "scan: [$west getName] lies east of [$east getName]; the chains would cross"
      }
    }
  }

  # Wire each chain
  set scan_master [$db findMaster $scan_flop_master]
  set latch_master [$db findMaster $lockup_master]
  set tie_master [$db findMaster $tie_high_master]
  set report [open $report_file w]
  set lockups 0
  set lengths {}
  for {set i 0} {$i < $scan_chain_count} {incr i} {
    set port_in [lindex $ports_in $i]
    set port_out [lindex $ports_out $i]
    puts $report "chain $i [$port_in getName] [$port_out getName]"
    set source_net [$port_in getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "[$port_in getName]_chain"]
      $port_in connect $source_net
    }
    set previous ""
    set length 0
    foreach unit [lindex $chains $i] {
      foreach inst [dict get $unit flops] {
        if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
          set x [[$previous getBBox] xMin]
          set y [[$previous getBBox] yMin]
          set name "scan_lockup_${i}_$lockups"
          set latch [odb::dbInst_create $block $latch_master $name]
          set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
          set tie_net [odb::dbNet_create $block "${name}_reset_n"]
          [$tie findITerm L_HI] connect $tie_net
          [$latch findITerm RESET_B] connect $tie_net
          [$latch findITerm D] connect $source_net
          [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
          set source_net [output_net $latch Q]
          foreach placed [list $latch $tie] {
            $placed setLocation $x $y
            $placed setPlacementStatus PLACED
          }
          puts $report "  $name"
          incr lockups
        }
        [$inst findITerm SCD] connect $source_net
        puts $report "  [$inst getName]"
        set source_net [output_net $inst Q]
        set previous $inst
        incr length
      }
    }

    # Drive the scan output from the last flop, dropping the tie that held it at 0
    set old_net [$port_out getNet]
    $port_out disconnect
    if {$old_net ne "NULL" && [$old_net getBTermCount] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
    $port_out connect $source_net
    lappend lengths $length
    puts "scan: chain $i from [$port_in getName] to [$port_out getName], $length flops"
  }
  close $report
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  puts "scan: $scan_chain_count chains, lengths $lengths, spread $spread, $lockups lockup latches"
  if {$spread > 8} {
    error "scan: chain lengths spread by $spread flops"
  }
}
