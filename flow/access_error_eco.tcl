# Access error fix in metal on the spare cells

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
set stage_dir $::env(STAGE_DIR)
set started [clock seconds]

# Read the release 1.4 final design, each mode at both corners
read_db $::env(INPUT_DB)
set_wire_values
read_modes_with_trees $::env(MODES) $::env(SDC_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $stage_dir/access_error_eco.rpt w]
set fanout_limit 8

# Write a line to the log and to the summary
proc note {text} {
  puts "access_error_eco: $text"
  puts $::summary $text
  flush $::summary
}

# Stop with a message in the log and the summary
proc stop {text} {
  note "FAILED: $text"
  close $::summary
  error "access_error_eco: $text"
}

# Return a length in um, from database units
proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

# Return an instance or a net by name
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stop "no instance $name"
  }
  return $inst
}

proc pin {inst_name pin_name} {
  set iterm [[instance $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    stop "no pin $pin_name on $inst_name"
  }
  return $iterm
}

# Read the wiring of this grade
# Each connect names a pin and the net that it joins. Each splice puts a spare flip-flop between the two flip-flops
# of a chain link. ACCESS_ERROR_PLANT adds a fault to the wiring, only to see the stage's checks fail.
set wiring {}
proc connect {inst_name pin_name net_name} {
  lappend ::wiring [list connect $inst_name $pin_name $net_name]
}
proc splice {spare first second} {
  lappend ::wiring [list splice $spare $first $second]
}
source $::env(WIRING)
set plant [expr {[info exists ::env(ACCESS_ERROR_PLANT)] ? $::env(ACCESS_ERROR_PLANT) : ""}]
if {$plant ne ""} {
  note "PLANTED FAULT: $plant"
}
note "wiring of $::env(WIRING): [llength $wiring] steps"

# Read the spare cell map, and check that every spare of the wiring is listed there as a spare
set map_states [dict create]
foreach line [split [exec cat $::env(SPARE_MAP)] \n] {
  if {[regexp {^(spare_\d+_\w+_\d+)\s+(sg13g2_\w+)\s+\S+\s+\S+\s+\S+\s+(\S+)\s} $line -> name master state]} {
    dict set map_states $name $state
  }
}
note "spare cell map $::env(SPARE_MAP): [dict size $map_states] spares"
set used_spares {}
foreach step $wiring {
  set names [expr {[lindex $step 0] eq "connect" ? [list [lindex $step 1]] : [lrange $step 1 end]}]
  foreach name $names {
    if {[string match spare_* $name] && $name ni $used_spares} {
      if {![dict exists $map_states $name] || [dict get $map_states $name] ne "spare"} {
        stop "$name is not a free spare of the map"
      }
      lappend used_spares $name
    }
  }
}
note "[llength $used_spares] spares of the map are used: $used_spares"

# Note every cell's master, place and orientation, every net's wires and the chains
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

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

# Read the chain definition of the release layout
set chains {}
foreach line [split [exec cat $::env(CHAINS)] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+)$} $line -> index scan_in scan_out]} {
    lappend chains [list $index $scan_in $scan_out {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set chain [lindex $chains end]
    lset chains end 3 [concat [lindex $chain 3] [list $name]]
  } elseif {[string trim $line] ne ""} {
    stop "unparsed line in $::env(CHAINS): $line"
  }
}
note "[llength $chains] chains with [tcl::mathop::+ {*}[lmap chain $chains {llength [lindex $chain 3]}]] flip-flops"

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
write_corner_spefs $stage_dir access_error_before
read_scene_spefs $stage_dir access_error_before
report_scene_timing $stage_dir access_error_before
set slacks_before [endpoint_slacks]

# Count a net's loads, every instance pin but its driver's
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Return a net by name, made if it is new
set new_nets {}
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $name
  }
  return $net
}

# Move a pin onto a net, noting both nets as changed
set changed_nets [dict create]
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
}

# Check the loads of every changed net, after each flip-flop is wired
proc check_fanout {when} {
  set over 0
  foreach name [dict keys $::changed_nets] {
    set net [$::block findNet $name]
    if {[load_count $net] > $::fanout_limit} {
      note "net $name has [load_count $net] loads $when, over the limit of $::fanout_limit"
      incr over
    }
  }
  if {$over > 0} {
    stop "$over changed nets exceed $::fanout_limit loads $when"
  }
}

# Wire the fix, routing only the changed nets
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -start_incremental

# Apply the planted fault, if any
# same_link splices the second flip-flop into the first one's link, fanout hangs the first spare flip-flop's clock on
# a leaf that is full already, moved shifts a used spare by one site, short puts an obstruction on a used spare's
# output pin after routing, antenna adds 600 um of Metal2 without a diode to the first input pin that the wiring
# connects after routing, chain leaves the splices out of the written definition, and load hangs island 00's
# buffer on the net that ends the worst setup path at the slow corner.
if {$plant eq "same_link"} {
  set splices [lsearch -all -inline -index 0 $wiring splice]
  set first_splice [lindex $splices 0]
  set second_splice [lindex $splices 1]
  set wiring [lreplace $wiring [lsearch -exact $wiring $second_splice] [lsearch -exact $wiring $second_splice] \
    [list splice [lindex $second_splice 1] [lindex $first_splice 2] [lindex $first_splice 3]]]
} elseif {$plant eq "fanout"} {
  set full_leaf ""
  foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]] && [load_count $net] == $fanout_limit} {
      set full_leaf [$net getName]
      break
    }
  }
  set first_flop [lindex [lsearch -all -inline -index 0 $wiring splice] 0 1]
  lappend wiring [list connect $first_flop CLK $full_leaf]
} elseif {$plant eq "load"} {
  set worst_end [lindex [find_timing_paths -path_delay max -scenes [lindex [scene_names] 0] -group_path_count 1 -sort_by_slack] 0]
  set loaded_net ""
  foreach path_pin [[$worst_end path] pins] {
    set iterm [$block findITerm [get_full_name $path_pin]]
    if {$loaded_net eq "" && $iterm ne "NULL" && [$iterm isOutputSignal] && [load_count [$iterm getNet]] < $fanout_limit} {
      set loaded_net [$iterm getNet]
    }
  }
  if {$loaded_net eq ""} {
    stop "no net with a free load on the worst setup path to plant"
  }
  lappend wiring [list connect spare_00_buf_0 A [$loaded_net getName]]
}

set spliced [dict create]
foreach step $wiring {
  lassign $step kind name pin_or_first net_or_second
  if {$kind eq "connect"} {
    move_pin [pin $name $pin_or_first] [net_named $net_or_second]
    continue
  }

  # Splice a spare flip-flop into a link whose scan input still hangs on the first flip-flop's output
  set first_q [[pin $pin_or_first Q] getNet]
  set second_scd [pin $net_or_second SCD]
  if {[$second_scd getNet] ne $first_q} {
    stop "$net_or_second SCD is no longer on [$first_q getName], so $name cannot take the link from $pin_or_first"
  }
  set spare_q [[pin $name Q] getNet]
  if {$spare_q eq "NULL"} {
    stop "$name drives no net to splice"
  }
  move_pin [pin $name SCD] $first_q
  move_pin $second_scd $spare_q
  dict set spliced $pin_or_first $name
  check_fanout "once $name is wired"
  note "spliced $name between $pin_or_first and $net_or_second"
}
check_fanout "after the wiring"
note "wired [llength $wiring] steps: [dict size $changed_nets] nets changed, [llength $new_nets] of them new"

# Route the changed nets again
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$plant eq "moved"} {
  set moved_spare [instance [lindex $used_spares 0]]
  lassign [$moved_spare getLocation] x y
  $moved_spare setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# Check that no cell was added, removed, moved or resized
set cell_changes 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    note "cell added: [$inst getName]"
    incr cell_changes
  }
}
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    note "cell removed: $name"
    incr cell_changes
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
    note "cell moved or resized: $name"
    incr cell_changes
  }
}
if {$cell_changes > 0} {
  stop "$cell_changes cells were added, removed, moved or resized"
}
note "every one of [dict size $start_cells] cells keeps its master, place and orientation, and none was added"

if {$plant eq "short"} {
  foreach iterm [[instance [lindex $used_spares 0]] getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin_box [$iterm getBBox]
    }
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal2] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] \
    [$pin_box yMax]
} elseif {$plant eq "antenna"} {
  set gate ""
  foreach step [lsearch -all -inline -index 0 $wiring connect] {
    set iterm [pin [lindex $step 1] [lindex $step 2]]
    if {$gate eq "" && [$iterm isInputSignal]} {
      set gate $iterm
    }
  }

  # Take the centre of the gate pin's largest Metal1 shape, and run the stub towards the middle of the die
  set pin_area 0
  foreach {layer rect} [join [$gate getGeometries]] {
    if {[$layer getName] eq "Metal1" && [$rect area] > $pin_area} {
      set pin_area [$rect area]
      set x [$rect xCenter]
      set y [$rect yCenter]
    }
  }
  set die_box [$block getDieArea]
  set stub [expr {($y < [$die_box yCenter] ? 600 : -600) * $dbu}]
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder append [[$gate getNet] getWire]
  $encoder newPath [$tech findLayer Metal1] ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia [$tech findVia Via1_XX]
  $encoder addPoint $x [expr {$y + $stub}]
  $encoder end
  note "added 600 um of Metal2 to [[$gate getInst] getName]/[[$gate getMTerm] getName] on [[$gate getNet] getName]"
}

# Check the antenna rules and the routes on the whole die
set violations [check_antennas -report_file $stage_dir/antenna.rpt]
note "$violations nets break the antenna rules after routing"
if {$violations > 0} {
  stop "$violations nets break the antenna rules, see $stage_dir/antenna.rpt"
}
drt::check_drc -output_file $stage_dir/drc.rpt
set markers [regexp -all -line {^\s*violation type} [exec cat $stage_dir/drc.rpt]]
note "$markers routing rule markers on the whole die"
if {$markers > 0} {
  stop "$markers routing rule markers, see $stage_dir/drc.rpt"
}

# Write the chain definition with each spare flip-flop after the first flop of its link
set chain_file [open $stage_dir/scan_chains.rpt w]
foreach chain $chains {
  lassign $chain index scan_in scan_out flops
  puts $chain_file "chain $index $scan_in $scan_out"
  foreach flop $flops {
    puts $chain_file "  $flop"
    if {[dict exists $spliced $flop] && $plant ne "chain"} {
      puts $chain_file "  [dict get $spliced $flop]"
    }
  }
}
close $chain_file

# Trace every chain from its scan output back to its scan input, through buffers, against the new definition
# A lockup latch is an element of the chain, entered by its D pin.
# Inverters must come in pairs.
proc scan_source {net} {
  set inverted 0
  while {1} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$driver getMTerm] getName] eq "Q" && !$inverted} {
      return [$inst getName]
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
}
set chain_lengths {}
set chain_errors 0
foreach line [split [exec cat $stage_dir/scan_chains.rpt] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+)$} $line -> index scan_in scan_out]} {
    set defined($index) [list $scan_in]
    set ends($index) $scan_out
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend defined($index) $name
  }
}
foreach index [lsort -integer [array names defined]] {
  set expected $defined($index)
  set port [$block findBTerm [string map {\\ {}} $ends($index)]]
  if {$port eq "NULL"} {
    stop "no port $ends($index)"
  }
  set traced {}
  set source [scan_source [$port getNet]]
  while {1} {
    set traced [linsert $traced 0 $source]
    if {[$block findBTerm $source] ne "NULL" || [llength $traced] > [llength $expected] + 1} {
      break
    }
    set inst [$block findInst $source]
    if {$inst eq "NULL"} {
      break
    }
    set scan_pin [$inst findITerm SCD]
    if {$scan_pin eq "NULL"} {
      set scan_pin [$inst findITerm D]
    }
    set source [scan_source [$scan_pin getNet]]
  }
  if {$traced ne $expected} {
    for {set position 0} {$position < [llength $expected]} {incr position} {
      if {[lindex $traced $position] ne [lindex $expected $position]} {
        break
      }
    }
    note "chain $index differs from its definition at position $position:\
      traced [lindex $traced $position], defined [lindex $expected $position]"
    incr chain_errors
  }
  lappend chain_lengths [expr {[llength $expected] - 1}]
}
if {$chain_errors > 0} {
  stop "$chain_errors chains differ from the written definition"
}
note "every chain equals the written definition; lengths $chain_lengths,\
  spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]"

# List the changed nets with their loads and routed length
set rerouted {}
dict for {name code} $start_wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "start net $name is gone"
  }
  if {[wire_code $net] ne $code} {
    lappend rerouted $name
  }
}
note ""
note [format "%-44s %6s %10s %s" net loads length_um kind]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [[$net getWire] getLength]
  }
  set kind [expr {$name in $new_nets ? "new" : "changed"}]
  note [format "%-44s %6d %10s %s" $name [load_count $net] [um $length] $kind]
}
set neighbours [llength [lmap name $rerouted {expr {[dict exists $changed_nets $name] ? [continue] : $name}}]]
note "the router changed the wires of [llength $rerouted] start nets, $neighbours of them neighbours of the fix"
foreach name $rerouted {
  if {![dict exists $changed_nets $name]} {
    note "  neighbour rerouted: $name"
  }
}

# List the used spares and the connections made, for the picture
set used_file [open $stage_dir/used_spares.txt w]
foreach name $used_spares {
  puts $used_file $name
}
close $used_file
set connection_file [open $stage_dir/connections.txt w]
foreach step $wiring {
  lassign $step kind name pin_or_first net_or_second
  if {$kind eq "connect"} {
    puts $connection_file [list $name $net_or_second]
  } else {
    puts $connection_file [list $name [[[[instance $pin_or_first] findITerm Q] getNet] getName]]
    puts $connection_file [list $net_or_second [[[[instance $name] findITerm Q] getNet] getName]]
  }
}
close $connection_file

# Write the database ahead of extraction, which drops the router's patches
write_db $stage_dir/access_error.odb
note "wrote $stage_dir/access_error.odb after [expr {[clock seconds] - $started}] s"

# Time the result on extracted parasitics
write_corner_spefs $stage_dir access_error_after
read_scene_spefs $stage_dir access_error_after
report_scene_timing $stage_dir access_error_after
set slacks_after [endpoint_slacks]

# Tabulate the worst slack of each mode and corner
note ""
note [format "%-20s %10s %10s %10s %10s" scene setup_before setup_after hold_before hold_after]
foreach before [split [string trim [exec cat $stage_dir/access_error_before_timing.rpt]] \n] \
  after [split [string trim [exec cat $stage_dir/access_error_after_timing.rpt]] \n] {
  regexp {scene=(\S+) setup_wns=(\S+) .* hold_wns=(\S+)} $before -> scene setup_before hold_before
  regexp {scene=(\S+) setup_wns=(\S+) .* hold_wns=(\S+)} $after -> scene setup_after hold_after
  note [format "%-20s %10s %10s %10s %10s" $scene $setup_before $setup_after $hold_before $hold_after]
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
note "$limits slew, capacitance and fanout violations after the change"

# Report the fix's own endpoints, and compare every other endpoint with the start
# An endpoint is the fix's own when its pin is on a used spare or on a pin that the wiring moved. For each mode,
# corner and check the worst slack over the unchanged endpoints must stay within 5 ps of the start.
set own_pins [lmap step $wiring {expr {[lindex $step 0] eq "connect" ? "[lindex $step 1]/[lindex $step 2]" : [continue]}}]
foreach step $wiring {
  if {[lindex $step 0] eq "splice"} {
    lappend own_pins "[lindex $step 1]/SCD" "[lindex $step 3]/SCD"
  }
}
set own_pins [string map {\\ {}} $own_pins]
set failures 0
set loss_limit 0.005
set worst_before [dict create]
set worst_after [dict create]
set losses {}
note ""
note "the fix's own endpoints, slack in each scene:"
dict for {key after} $slacks_after {
  set parts [split $key /]
  set endpoint [string map {\\ {}} [lindex $parts end-1]/[lindex $parts end]]
  set check [lindex $parts 0]/[lindex $parts 1]
  if {[lsearch -exact $own_pins $endpoint] >= 0 || [string match spare_* $endpoint]} {
    note [format "  %-64s %9.4f" [string map {\\ {}} $key] $after]
    if {$after < 0} {
      incr failures
    }
    continue
  }
  if {$after < 0} {
    incr failures
  }
  if {![dict exists $slacks_before $key]} {
    note "endpoint timed only after the change: $key $after"
    continue
  }
  set before [dict get $slacks_before $key]
  if {![dict exists $worst_after $check] || $after < [dict get $worst_after $check]} {
    dict set worst_after $check $after
  }
  if {![dict exists $worst_before $check] || $before < [dict get $worst_before $check]} {
    dict set worst_before $check $before
  }
  if {$after < $before - $loss_limit} {
    lappend losses [list [expr {$before - $after}] $key $before $after]
  }
}
dict for {key before} $slacks_before {
  if {![dict exists $slacks_after $key]} {
    note "endpoint no longer timed: $key"
    incr failures
  }
}

# Tabulate the worst slack of the unchanged endpoints
note ""
note [format "%-28s %10s %10s %8s" "unchanged endpoints" worst_before worst_after change]
set worst_losses 0
foreach check [lsort [dict keys $worst_before]] {
  set before [dict get $worst_before $check]
  set after [dict get $worst_after $check]
  note [format "%-28s %10.4f %10.4f %8.1f ps" $check $before $after [expr {($after - $before) * 1000}]]
  if {$after < $before - $loss_limit} {
    incr worst_losses
  }
}
set losses [lsort -real -decreasing -index 0 $losses]
note "[llength $losses] unchanged endpoint checks lose more than [expr {$loss_limit * 1000}] ps each; the largest:"
foreach loss [lrange $losses 0 19] {
  lassign $loss amount key before after
  note [format "  %6.1f ps  %-64s %9.4f -> %9.4f" [expr {$amount * 1000}] [string map {\\ {}} $key] $before $after]
}

# Check each splice's clocks in scan_shift at the fast corner
# The flip-flop that a spare drives must share its leaf or be clocked no later than the spare, since a later one
# misses hold by more than spare inverters can make up.
set late_links 0
foreach step $wiring {
  if {[lindex $step 0] ne "splice"} {
    continue
  }
  lassign $step kind spare first second
  set spare_leaf [[[instance $spare] findITerm CLK] getNet]
  set second_leaf [[[instance $second] findITerm CLK] getNet]
  set spare_arrival [clock_arrival $spare/CLK scan_shift_fast]
  set second_arrival [clock_arrival $second/CLK scan_shift_fast]
  if {$spare_arrival eq "" || $second_arrival eq ""} {
    stop "no clock arrival at $spare or $second in scan_shift_fast"
  }
  set same [expr {$spare_leaf eq $second_leaf}]
  note [format "link %s -> %s: clock at %.4f and %.4f ns in scan_shift_fast, %s" $spare $second $spare_arrival \
    $second_arrival [expr {$same ? "same leaf [$spare_leaf getName]" : "leaves [$spare_leaf getName] and [$second_leaf getName]"}]]
  if {!$same && $second_arrival > $spare_arrival} {
    note "the flip-flop after $spare is clocked [format %.1f [expr {($second_arrival - $spare_arrival) * 1000}]] ps later"
    incr late_links
  }
}

note ""
note [format "%d endpoint checks before and %d after; %d modes and corners lose more than %.0f ps of their unchanged\
  endpoints' worst slack; %d checks fail; %d links have a later flip-flop after the spare" [dict size $slacks_before] \
  [dict size $slacks_after] $worst_losses [expr {$loss_limit * 1000}] $failures $late_links]
note "run time [expr {[clock seconds] - $started}] s"
close $summary
if {$failures > 0 || $limits > 0 || $worst_losses > 0 || $late_links > 0} {
  error "access_error_eco: $failures endpoint checks fail, $limits limits are broken, $worst_losses worst slacks\
    lose more than [expr {$loss_limit * 1000}] ps and $late_links links are clocked late after the change"
}
