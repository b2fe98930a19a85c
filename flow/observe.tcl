# Collar observation of the SRAM pin nets

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the routed design
read_db $::env(INPUT_DB)
set_wire_values
set block [ord::get_db_block]

# Return whether a cell passes its one input on, as is or inverted
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$inst getMaster] getName]]
}

# Return the input pins of a cell, by pin name
proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins]
}

# Return the net at the head of a net's repeater chain and whether the chain inverts
proc chain_root {net} {
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return [list $net $inverted]
    }
    set inst [$driver getInst]
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
    set net [[$inst findITerm A] getNet]
  }
}

# Return a key for the logic behind a net, with the chain's inversion apart
# Repeaters are looked through, and a gate is known by its function and the keys of its inputs, a few levels deep, so
# that a gate that synthesis duplicated gives the same key as its original. Registers, ports and macro outputs end
# the key by their own name.
proc logic_key {net depth} {
  global key_cache
  lassign [chain_root $net] root inverted
  set id "[$root getName]/$depth"
  if {![info exists key_cache($id)]} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL"} {
      set key_cache($id) [list port [$root getName]]
    } else {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_tielo* [$master getName]]} {
        set key_cache($id) {const 0}
      } elseif {[string match sg13g2_tiehi* [$master getName]]} {
        set key_cache($id) {const 1}
      } elseif {$depth == 0 || [$master isBlock] || [$master isSequential] || [llength [input_pins $inst]] == 0} {
        set key_cache($id) [list pin [$inst getName]/[[$driver getMTerm] getName]]
      } else {
        set key [list [regsub {_\d+$} [$master getName] {}]]
        foreach iterm [input_pins $inst] {
          lappend key [[$iterm getMTerm] getName] [logic_key [$iterm getNet] [expr {$depth - 1}]]
        }
        set key_cache($id) $key
      }
    }
  }
  return [list $inverted $key_cache($id)]
}

# Return whether a cell is an exclusive-or gate
proc is_parity_gate {inst} {
  return [regexp {^sg13g2_x(n)?or2_} [[$inst getMaster] getName]]
}

# Return the cells of an observation flop's cone and the cone's inputs
# The cone is the tree of exclusive-or gates and repeaters ahead of the flop's D pin. An input whose chain root is
# a gate of the tree is inside it.
proc observe_cone {flop} {
  set cone [dict create cells {} inputs {}]
  set pending {}
  set net [[$flop findITerm D] getNet]
  if {$net ne "NULL"} {
    lappend pending $net
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set root [lindex [chain_root $net] 0]
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![is_parity_gate [$driver getInst]]} {
      continue
    }
    while {$net ne $root} {
      set repeater [[$net getFirstOutput] getInst]
      dict lappend cone cells $repeater
      set net [[$repeater findITerm A] getNet]
    }
    set gate [$driver getInst]
    if {$gate in [dict get $cone cells]} {
      continue
    }
    dict lappend cone cells $gate
    foreach iterm [input_pins $gate] {
      set source [[lindex [chain_root [$iterm getNet]] 0] getFirstOutput]
      if {$source ne "NULL" && [is_parity_gate [$source getInst]]} {
        lappend pending [$iterm getNet]
      } else {
        dict lappend cone inputs $iterm
      }
    }
  }
  return $cone
}

# Copy an observation flop's cone for the flop alone, and return the copy
# Collars whose macros share their inputs share the tree in the netlist, while each macro has its own pin nets.
proc copy_cone {flop cone prefix} {
  global block copies touched
  set net_copies [dict create]
  set cells {}
  foreach cell [dict get $cone cells] {
    incr copies
    set copy [odb::dbInst_create $block [$cell getMaster] ${prefix}_cell_$copies]
    $copy setLocation {*}[$cell getLocation]
    $copy setPlacementStatus PLACED
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set net_copies [[$iterm getNet] getName] [odb::dbNet_create $block ${prefix}_net_$copies]
      }
    }
    lappend cells [list $cell $copy]
  }
  set inputs {}
  foreach pair $cells {
    lassign $pair cell copy
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
      if {[dict exists $net_copies [$net getName]]} {
        $copy_iterm connect [dict get $net_copies [$net getName]]
      } else {
        $copy_iterm connect $net
        if {$iterm in [dict get $cone inputs]} {
          lappend inputs $copy_iterm
        }
      }
    }
  }
  set d_pin [$flop findITerm D]
  dict set touched [[$d_pin getNet] getName] 1
  $d_pin connect [dict get $net_copies [[$d_pin getNet] getName]]
  return [dict create cells [lmap pair $cells {lindex $pair 1}] inputs $inputs]
}

# Move the inputs of the gate behind a cone input onto pin nets, where the gate serves the cone alone, and return
# how many moved
# Synthesis merged some pin signals into the gate ahead of the first exclusive-or. Only inputs of the pin net's own
# polarity move, since the gate's function can't be changed.
proc move_gate_inputs {iterm macro port} {
  global pin_keys pin_nets touched cone_cells
  set root [lindex [chain_root [$iterm getNet]] 0]
  set driver [$root getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set gate [$driver getInst]
  set master [$gate getMaster]
  if {[$master isBlock] || [$master isSequential] || [$gate isDoNotTouch] || [is_parity_gate $gate]} {
    return 0
  }
  set loads 0
  foreach load [$root getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1 || [$root getBTermCount] > 0} {
    return 0
  }
  set count 0
  foreach input [input_pins $gate] {
    lassign [logic_key [$input getNet] 4] inverted key
    if {![dict exists $pin_keys [list $macro $port $key]]} {
      continue
    }
    foreach candidate [dict get $pin_keys [list $macro $port $key]] {
      lassign $candidate pin_net pin_inverted
      if {$pin_inverted != $inverted} {
        continue
      }
      dict set pin_nets [$pin_net getName] $pin_net
      if {[$input getNet] ne $pin_net} {
        dict set touched [[$input getNet] getName] 1
        dict set touched [$pin_net getName] 1
        set kept [$pin_net isDoNotTouch]
        $pin_net setDoNotTouch 0
        $input connect $pin_net
        $pin_net setDoNotTouch $kept
        incr count
      }
      break
    }
  }
  if {$count > 0 && $gate ni $cone_cells} {
    lappend cone_cells $gate
    foreach pin [$gate getITerms] {
      if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
        dict set touched [[$pin getNet] getName] 1
      }
    }
  }
  return $count
}

# Take the fill out and start an incremental global route, which follows the edits below
remove_fillers
global_route -start_incremental

# Split the pin nets that leave no room for an observing gate
# A collar gate on a pin net adds a load, and the kit's fanout limit is 8. A net that already has 8 loads gives half
# of them to a buffer, so that both nets carry the same signal with room for a gate, and they pair below. Tie nets
# are left alone, because the floorplan gave each its observing gate.
set split_cells {}
set split_touched {}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^[AB]_(MEN|WEN|REN|ADDR|DIN|BM)\M} [[$iterm getMTerm] getName]]} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    set driver [$net getFirstOutput]
    if {[llength $loads] < 8 || $driver eq "NULL" || [$net isSpecial] ||
        [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master [$net getName]_split_buffer]
    set split_net [odb::dbNet_create $block [$net getName]_split]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
    foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
      $load disconnect
      $load connect $split_net
    }
    $net setDoNotTouch $kept
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend split_cells $buffer
    lappend split_touched [$net getName] [$split_net getName]
  }
}
puts "observe: [llength $split_cells] pin nets split for room"

# Collect the driven functional input nets of each macro port
set pin_keys [dict create]
set pin_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^([AB])_(MEN|WEN|REN|ADDR|DIN|BM)\M} $pin -> port] || $net eq "NULL"} {
      continue
    }
    lassign [logic_key $net 4] inverted key
    if {[lindex $key 0] eq "const"} {
      continue
    }
    dict lappend pin_keys [list [$inst getName] $port $key] [list $net $inverted]
    incr pin_count
  }
}
puts "observe: $pin_count driven functional input pins on the macros"

# Give each observation flop a cone of its own
# The observation flops are found by name, u_collar_NAME.observe[4 * port + group], and watch the macro u_NAME.
set moved 0
set unmatched 0
set unmatched_inputs {}
set touched [dict create]
set flipped [dict create]
set pin_nets [dict create]
set claimed [dict create]
set copies 0
set cone_cells {}
set copies_made 0
set cones {}
set flops [dict create]
foreach inst [$block getInsts] {
  set flop_name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_collar_\w+\.observe\[\d+\]} $flop_name] && [[$inst getMaster] isSequential]} {
    dict set flops $flop_name $inst
  }
}
foreach net_name $split_touched {
  dict set touched $net_name 1
}

# Return the output of an AND-OR gate for its input values
proc and_or_value {master values} {
  lassign $values a1 a2 b1 b2
  switch -glob $master {
    sg13g2_a22oi_* {return [expr {!(($a1 && $a2) || ($b1 && $b2))}]}
    sg13g2_o22ai_* {return [expr {!(($a1 || $a2) && ($b1 || $b2))}]}
  }
  return ""
}

# Rewrite the AND-OR gates of the trees that synthesis made from an exclusive-or
# Such a gate reads both polarities of two signals, and no input could move onto a pin net without changing its
# function. An exclusive-or of the two signals' chain roots takes its place.
set rewritten 0
foreach flop_name [lsort -dictionary [dict keys $flops]] {
  foreach iterm [dict get [observe_cone [dict get $flops $flop_name]] inputs] {
    set driver [[lindex [chain_root [$iterm getNet]] 0] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {![regexp {^sg13g2_(a22oi|o22ai)_} $master]} {
      continue
    }
    set roots {}
    set inputs {}
    foreach pin {A1 A2 B1 B2} {
      lassign [chain_root [[$gate findITerm $pin] getNet]] root inverted
      if {$root ni $roots} {
        lappend roots $root
      }
      lappend inputs [lsearch $roots $root] $inverted
    }
    if {[llength $roots] != 2} {
      continue
    }
    set table {}
    foreach {x y} {0 0 0 1 1 0 1 1} {
      set values [lmap {index inverted} $inputs {expr {($index == 0 ? $x : $y) ^ $inverted}}]
      lappend table [and_or_value $master $values]
    }
    switch -- $table {
      {0 1 1 0} {set other sg13g2_xor2_1}
      {1 0 0 1} {set other sg13g2_xnor2_1}
      default {continue}
    }
    set output [$driver getNet]
    set name [$gate getName]
    set location [$gate getLocation]
    foreach pin {A1 A2 B1 B2} {
      dict set touched [[[$gate findITerm $pin] getNet] getName] 1
    }
    odb::dbInst_destroy $gate
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $other] $name]
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect [lindex $roots 0]
    [$gate findITerm B] connect [lindex $roots 1]
    foreach out [$gate getITerms] {
      if {[$out isOutputSignal]} {
        $out connect $output
      }
    }
    dict set touched [$output getName] 1
    incr rewritten
  }
}
puts "observe: $rewritten AND-OR gates of the trees rewritten as exclusive-or"

foreach flop_name [lsort -dictionary [dict keys $flops]] {
  set flop [dict get $flops $flop_name]
  regexp {^u_collar_(\w+)\.observe\[(\d+)\]} $flop_name -> name index
  set macro u_$name.u_macro
  set port [expr {$index / 4 == 0 ? "A" : "B"}]
  set cone [observe_cone $flop]
  set shared 0
  foreach cell [dict get $cone cells] {
    if {[dict exists $claimed [$cell getName]]} {
      set shared 1
    }
    dict set claimed [$cell getName] 1
  }
  if {$shared} {
    set cone [copy_cone $flop $cone u_collar_${name}_observe$index]
    incr copies_made [llength [dict get $cone cells]]
  }
  lappend cone_cells {*}[dict get $cone cells]
  foreach cell [dict get $cone cells] {
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  lappend cones [list $flop_name $macro $port [dict get $cone inputs]]
}

# Move each collar input onto the net of the macro pin that carries the same signal
foreach entry $cones {
  lassign $entry flop_name macro port inputs
  foreach iterm $inputs {
    lassign [logic_key [$iterm getNet] 4] inverted key
    if {![dict exists $pin_keys [list $macro $port $key]]} {
      set gate_moved [move_gate_inputs $iterm $macro $port]
      if {$gate_moved > 0} {
        incr moved $gate_moved
        continue
      }
      incr unmatched
      lappend unmatched_inputs "$flop_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName] $key"
      continue
    }
    set candidates [dict get $pin_keys [list $macro $port $key]]
    set choice [lindex $candidates 0]
    foreach candidate [lsort -command {apply {{a b} {expr {[lindex $a 1] - [lindex $b 1]}}}} $candidates] {
      if {![dict exists $pin_nets [[lindex $candidate 0] getName]]} {
        set choice $candidate
        if {[lindex $candidate 1] == $inverted} {
          break
        }
      }
    }
    lassign $choice pin_net pin_inverted
    set old_net [$iterm getNet]
    dict set pin_nets [$pin_net getName] $pin_net
    if {$old_net eq $pin_net} {
      continue
    }
    set kept [$pin_net isDoNotTouch]
    $pin_net setDoNotTouch 0
    $iterm connect $pin_net
    $pin_net setDoNotTouch $kept
    dict set touched [$old_net getName] 1
    dict set touched [$pin_net getName] 1
    if {$inverted != $pin_inverted} {
      dict incr flipped [[$iterm getInst] getName]
    }
    incr moved
  }
}
puts "observe: $moved collar inputs moved onto macro pin nets, $unmatched left where they are"
puts "observe: $copies_made cells copied for collars that shared a tree"

# Give the flipped gates the opposite function where an odd number of their inputs changed polarity
set changed 0
dict for {name count} $flipped {
  if {$count % 2 == 0} {
    continue
  }
  incr changed
  set gate [$block findInst $name]
  set other [expr {[string match sg13g2_xor2_* [[$gate getMaster] getName]] ? "sg13g2_xnor2_1" : "sg13g2_xor2_1"}]
  set nets [dict create]
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [expr {[$iterm isOutputSignal] ? "out" : [[$iterm getMTerm] getName]}] [$iterm getNet]
    }
  }
  set location [$gate getLocation]
  set orient [$gate getOrient]
  set cone_cells [lsearch -all -inline -not -exact $cone_cells $gate]
  odb::dbInst_destroy $gate
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $other] $name]
  $gate setOrient $orient
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  lappend cone_cells $gate
  foreach iterm [$gate getITerms] {
    set pin [expr {[$iterm isOutputSignal] ? "out" : [[$iterm getMTerm] getName]}]
    if {[dict exists $nets $pin]} {
      $iterm connect [dict get $nets $pin]
    }
  }
}
puts "observe: $changed gates changed between exclusive-or and its inverse"

# Return a new gate of a master on a list of nets, with its output net
proc observe_gate {master inputs prefix} {
  global block added_cells touched
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_[llength $added_cells]]
  set output [odb::dbNet_create $block ${prefix}_net_[llength $added_cells]]
  lappend added_cells $gate
  foreach net $inputs pin [lrange {A B C D} 0 [expr {[llength $inputs] - 1}]] {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$gate findITerm $pin] connect $net
    $net setDoNotTouch $kept
    dict set touched [$net getName] 1
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  dict set touched [$output getName] 1
  return $output
}

# Pair the pin nets that no collar input reached
# Synthesis drops collar inputs that cancel in a parity, such as a write enable beside the read enable that is its
# inverse, or one signal that reaches several pins of a macro through repeaters. Two such nets of one macro with
# the same logic key give an exclusive-or, or its inverse where they differ by an inversion, which is 0 in a working
# design. A net left over pairs with an observed net of its logic, and its term then goes to another flop of the
# collar, so that the observed net's faults don't cancel. The terms of a flop join its tree through an OR tree and
# one exclusive-or ahead of the D pin, which keeps the flop's function.
proc observing_flops {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}
# Return the number of input pins on a net
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Return whether a net drives another through repeaters
proc feeds {upstream net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq $upstream} {
      return 1
    }
  }
  return 0
}

# Return a partner of the same logic for a pin net that has none, as {net inversion}, or nothing
# The partner is a copy of the net's driver on the same inputs, placed beside it, so that the pair gate loads no
# weak gate further up. Where the driver's inputs have no room, the repeaters up to the first cell with room are
# copied too. Where the chain starts at a register, a pin net of the same logic at another macro serves, which
# another collar observes, so that the two terms of a fault cannot cancel.
proc own_partner {net macro key} {
  global block added_cells touched pin_keys
  lassign [chain_root $net] root inverted

  # Walk up to the first cell whose inputs have room
  set chain {}
  set current $net
  while {1} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} {
      set chain {}
      break
    }
    set gate [$driver getInst]
    lappend chain $driver
    set room 1
    foreach input [input_pins $gate] {
      if {[load_count [$input getNet]] >= 8} {
        set room 0
      }
    }
    if {$room} {
      break
    }
    if {![is_repeater $gate] || [llength $chain] >= 8} {
      set chain {}
      break
    }
    set current [[$gate findITerm A] getNet]
  }

  # Take a pin net of another macro where no copy can be made
  if {[llength $chain] == 0} {
    dict for {id entries} $pin_keys {
      lassign $id other_macro other_port other_key
      if {$other_macro eq $macro || $other_key ne $key} {
        continue
      }
      foreach entry $entries {
        set other [lindex $entry 0]
        if {[load_count $other] < 8 && ![feeds $net $other] && ![feeds $other $net]} {
          return $entry
        }
      }
    }
    return ""
  }

  # Copy the chain from that cell down
  set output ""
  foreach driver [lreverse $chain] {
    set gate [$driver getInst]
    set copy [odb::dbInst_create $block [$gate getMaster] u_collar_partner_[llength $added_cells]]
    set copy_net [odb::dbNet_create $block u_collar_partner_net_[llength $added_cells]]
    lappend added_cells $copy
    foreach input [input_pins $gate] {
      set input_net [expr {$output eq "" ? [$input getNet] : $output}]
      set kept [$input_net isDoNotTouch]
      $input_net setDoNotTouch 0
      [$copy findITerm [[$input getMTerm] getName]] connect $input_net
      $input_net setDoNotTouch $kept
      dict set touched [$input_net getName] 1
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    dict set touched [$copy_net getName] 1
    set output $copy_net
  }
  return [list $output $inverted]
}

set collar_flops [dict create]
foreach entry $cones {
  lassign $entry flop_name macro
  dict lappend collar_flops $macro [dict get $flops $flop_name]
}
set groups [dict create]
dict for {id entries} $pin_keys {
  lassign $id macro port key
  foreach entry $entries {
    dict set groups [list $macro $key] [[lindex $entry 0] getName] $entry
  }
}
set added_cells {}
set terms [dict create]
set paired 0
set unpaired {}
dict for {id members} $groups {
  lassign $id macro key
  set open {}
  set observed {}
  dict for {name entry} $members {
    if {[dict exists $pin_nets $name]} {
      lappend observed $entry
    } else {
      lappend open $entry
    }
  }
  if {[llength $open] == 0} {
    continue
  }
  if {![dict exists $collar_flops $macro]} {
    lappend unpaired {*}[lmap entry $open {list $macro [[lindex $entry 0] getName]}]
    continue
  }

  # Take the nets two at a time, the last one with an observed net
  # Failing that, the last one pairs with a copy of its driver, or with the first net of its group, whose two terms
  # then meet in the OR tree and can't cancel.
  set partner_flops {}
  if {[llength $open] % 2 == 1} {
    set partner ""
    if {[llength $observed] == 0} {
      set partner [own_partner [lindex $open end 0] $macro $key]
    }
    if {[llength $observed] == 0 && $partner eq "" && [llength $open] >= 3 &&
        ![feeds [lindex $open 0 0] [lindex $open end 0]] && ![feeds [lindex $open end 0] [lindex $open 0 0]]} {
      set partner [lindex $open 0]
    }
    if {[llength $observed] == 0 && $partner eq ""} {
      lappend unpaired [list $macro [[lindex $open end 0] getName]]
      set open [lrange $open 0 end-1]
    } elseif {[llength $observed] == 0} {
      lappend open $partner
    } else {
      lappend open [lindex $observed 0]
      set partner_flops [observing_flops [lindex $observed 0 0]]
    }
  }
  set target ""
  foreach flop [dict get $collar_flops $macro] {
    if {$flop ni $partner_flops} {
      set target $flop
      break
    }
  }
  foreach {first second} $open {
    set pairs [list [list $first $second]]

    # Give each net a partner of its own where one drives the other
    # A fault on the driving net would reach both inputs of the pair gate and cancel.
    if {[feeds [lindex $first 0] [lindex $second 0]] || [feeds [lindex $second 0] [lindex $first 0]]} {
      set pairs {}
      foreach entry [list $first $second] {
        set partner [own_partner [lindex $entry 0] $macro $key]
        if {$partner eq ""} {
          lappend unpaired [list $macro [[lindex $entry 0] getName]]
        } else {
          lappend pairs [list $entry $partner]
        }
      }
    }
    foreach pair $pairs {
      lassign $pair entry_a entry_b
      lassign $entry_a net_a inverted_a
      lassign $entry_b net_b inverted_b
      set master [expr {$inverted_a == $inverted_b ? "sg13g2_xor2_1" : "sg13g2_xnor2_1"}]
      dict lappend terms [$target getName] [observe_gate $master [list $net_a $net_b] u_collar_pair]
      foreach net [list $net_a $net_b] {
        dict set pin_nets [$net getName] $net
      }
      incr paired 2
    }
  }
}

# Join each flop's pair terms ahead of its D pin
dict for {name nets} $terms {
  set flop [$block findInst $name]
  while {[llength $nets] > 1} {
    set next {}
    for {set first 0} {$first < [llength $nets]} {incr first 4} {
      set chunk [lrange $nets $first [expr {$first + 3}]]
      lappend next [expr {[llength $chunk] == 1 ? $chunk : [observe_gate sg13g2_or[llength $chunk]_1 $chunk u_collar_pair]}]
    }
    set nets $next
  }
  set data [$flop findITerm D]
  set old_net [$data getNet]
  $data disconnect
  $data connect [observe_gate sg13g2_xor2_1 [list $old_net [lindex $nets 0]] u_collar_pair]
}
puts "observe: $paired pin nets paired into [dict size $terms] flops, [llength $unpaired] left without a partner"

# Give the observing loads of an overfull pin net a buffer of their own
# A net that several pairs read, or that feeds a partner's copy, can pass the fanout limit. The buffer still passes
# a fault on the pin net on to the pair gates. A net that no added cell reads was filled by the collar gates moved
# onto it, so those move instead, because a buffer left without loads would be removed below.
set relieved 0
dict for {name net} $pin_nets {
  if {[load_count $net] <= 8} {
    continue
  }
  foreach observing [list $added_cells $cone_cells] {
    set moving {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] in $observing} {
        lappend moving $iterm
      }
    }
    if {[llength $moving] > 0} {
      break
    }
  }
  if {[llength $moving] == 0} {
    error "observe: [$net getName] has [load_count $net] loads and none that observes it"
  }
  incr relieved
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] u_collar_relief_$relieved]
  set relief_net [odb::dbNet_create $block u_collar_relief_net_$relieved]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $relief_net
  $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $relief_net
  }
  $net setDoNotTouch $kept
  lappend added_cells $buffer
  dict set touched [$net getName] 1
  dict set touched [$relief_net getName] 1
}
puts "observe: $relieved overfull pin nets relieved by a buffer"

# Remove the cells that drive nothing now, back to the registers
proc remove_unloaded {net} {
  global block touched removed
  if {[$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || [$net isDoNotTouch]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  foreach input $inputs {
    dict set touched [$input getName] 1
    remove_unloaded $input
  }
}
set removed 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
puts "observe: $removed cells removed that drove nothing"

# Strengthen the repeaters that drive the pin nets now read by a collar
# The collar's gate adds a wire to each such net, which a weak repeater can't bring within the slew limit at the
# macro pins, and the net can no longer be buffered. The drive follows the net's half perimeter: 4 up to 150 um,
# 8 beyond.
proc net_span {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}
set upsized 0
set resized_cells {}
dict for {name net} $pin_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size] || [$inst isDoNotTouch]} {
    continue
  }
  set wanted [expr {[net_span $net] > 150.0 ? 8 : 4}]
  if {$size >= $wanted} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$wanted]
  lappend resized_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  incr upsized
}
puts "observe: $upsized repeaters on the pin nets made stronger"

# Place each cone cell amid the cells that drive it, leaves first
# The gates that read the pin nets then sit by the pins' drivers, which keeps the added wire on the functional nets short.
foreach cell [lreverse $cone_cells] {
  set x 0
  set y 0
  set count 0
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    incr x $driver_x
    incr y $driver_y
    incr count
  }
  if {$count > 0} {
    $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}

# Place the pair gates amid the cells that drive them, in the order they were made
# Copies and buffers already stand beside the cells that they copy or relieve.
foreach cell $added_cells {
  if {[$cell getPlacementStatus] eq "PLACED"} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    incr x $driver_x
    incr y $driver_y
    incr count
  }
  if {$count > 0} {
    $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
  $cell setPlacementStatus PLACED
}
lappend cone_cells {*}$added_cells

# Legalize the cone cells alone
set movable [dict create]
foreach cell [concat $cone_cells $resized_cells $split_cells] {
  dict set movable [$cell getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Buffer the long nets of the trees
# A tree gate sits by the pins that it reads, and legalizing in a full channel can move it further, so the net on to
# the next gate or the observation flop can run for hundreds of microns, past the slew limit of the smallest
# exclusive-or. A buffer beside the driver takes that wire.
set buffers 0
set tree_buffers {}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach cell $cone_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [net_span $net] <= 200.0} {
      continue
    }
    incr buffers
    set buffer [odb::dbInst_create $block $buffer_master u_collar_tree_buffer_$buffers]
    set driven [odb::dbNet_create $block u_collar_tree_buffer_net_$buffers]
    $iterm disconnect
    $iterm connect $driven
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$cell getLocation]
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $buffer
    dict set touched [$driven getName] 1
    dict set touched [$net getName] 1
  }
}
puts "observe: $buffers long tree nets buffered"

# Legalize the buffers alone
foreach inst [$block getInsts] {
  if {$inst ni $tree_buffers && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Keep later repairs off the pin nets that the collars read
# A buffer inserted on such a net would part the pins from the observation again.
dict for {name net} $pin_nets {
  $net setDoNotTouch 1
}

# Take the wires off the edited nets, and route them again
set rerouted 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "observe: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# Cure antennas that the new routes made
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $stage_dir/antenna_$round.rpt]
  puts "observe: antenna check $round finds $violations violating nets"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_placement
  detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement
check_spare_flops "the observation stage"
write_db $stage_dir/observe.odb

# Report the pin nets that no collar reads
set report [open $stage_dir/observe.rpt w]
set seen 0
dict for {id entries} $pin_keys {
  foreach entry $entries {
    set net [lindex $entry 0]
    if {[dict exists $pin_nets [$net getName]]} {
      incr seen
    } else {
      puts $report "unobserved [lindex $id 0] [lindex $id 1] [$net getName] [lindex $id 2]"
    }
  }
}
foreach line $unmatched_inputs {
  puts $report "unmatched $line"
}
close $report
puts "observe: $seen of $pin_count pin nets read by a collar"
puts "observe: written to $stage_dir"
