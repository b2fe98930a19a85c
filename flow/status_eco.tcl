# Status bits of the bridge's read data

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
set summary [open $stage_dir/status_eco.rpt w]

# Write a line to the log and to the summary
proc note {text} {
  puts "status_eco: $text"
  puts $::summary $text
  flush $::summary
}

# Find the registers by their names in synthesis
# Synthesis appends the kind of flip-flop to each register's name (state[0]$_DFF_PP0_), and the database escapes the
# brackets of a bus.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$_[A-Z]*DFF[A-Z]*_[PN01]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}

# Return the register of a bit, given as NAME or NAME[INDEX]
proc register {bit} {
  if {![dict exists $::registers $bit]} {
    error "status_eco: no register $bit"
  }
  return [dict get $::registers $bit]
}

# Return the output nets of registers, given as NAME, NAME[INDEX] or NAME[HIGH:LOW]
proc source_nets {args} {
  set nets {}
  foreach name $args {
    set bits [list $name]
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> base high low]} {
      set bits {}
      for {set index $high} {$index >= $low} {incr index -1} {
        lappend bits "$base\[$index\]"
      }
    }
    foreach bit $bits {
      set net [[[register $bit] findITerm Q] getNet]
      if {$net eq "NULL"} {
        error "status_eco: register $bit drives no net"
      }
      lappend nets $net
    }
  }
  return $nets
}

# Check the read-data registers and every source register
set rdata_4 [register u_bridge.ans_rdata\[4\]]
set rdata_5 [register u_bridge.ans_rdata\[5\]]
set loaded_nets [source_nets u_bridge.state\[1:0\] u_bridge.decode_resp\[1:0\] u_bridge.decode_unit u_bridge.write_q \
  u_bridge.addr_q\[2:0\] u_scheduler.pending\[2:0\] u_event_queue.count\[4:0\] u_ingress.update_valid \
  u_ingress.update_trigger u_ingress.port_valid u_ingress.port_push u_packer.cur_valid u_packer.next_valid \
  u_e2e.queue_count\[3:0\] u_e2e.done_count\[3:0\] u_e2e.phase\[1:0\] u_e2e.stage1\[29\] u_e2e.stage2\[29\] \
  u_e2e.stage3\[15\] u_e2e.egb_a_men u_e2e.commit_ptr\[8:0\] u_egress.read_ptr\[8:0\] u_egress.out_ptr\[8:0\] \
  u_egress.m_egr_tvalid]
note "found the two read-data registers and [llength $loaded_nets] source registers"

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

# Return the worst slack of the paths through a net or pins at the scenes of one corner, in ns
proc worst_slack_through {through delay corner} {
  set worst ""
  foreach scene [scene_names] {
    if {![string match *_$corner $scene]} {
      continue
    }
    foreach path_end [find_timing_paths -through $through -path_delay $delay -scenes $scene] {
      set slack [expr {[$path_end slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Return the worst setup and hold slack through each source net at both corners
proc source_slacks {} {
  set slacks [dict create]
  foreach net $::loaded_nets {
    foreach delay {max min} {
      foreach corner $::corners {
        dict set slacks [$net getName] $delay/$corner [worst_slack_through [get_nets [$net getName]] $delay $corner]
      }
    }
  }
  return $slacks
}

# Time the start on extracted parasitics
write_corner_spefs $stage_dir status_before
read_scene_spefs $stage_dir status_before
report_scene_timing $stage_dir status_before
set slacks_before [endpoint_slacks]
set sources_before [source_slacks]

# Index the fill cells of each row by place
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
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
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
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
    error "status_eco: no fill to take [$inst getName] near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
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

# Return the cell that drives a net
proc driver {net} {
  return [[$net getFirstOutput] getInst]
}

# Return the centre of a cell
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the point, among the cells on a list of nets, that is nearest in sum to a cell on each net
# A gate there adds the least wire to the nets. Ties go to the point nearest the first net's driver.
proc meeting_point {inst nets} {
  set net_points {}
  foreach net $nets {
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend points [centre [$iterm getInst]]
      }
    }
    lappend net_points $points
  }
  lassign [centre [driver [lindex $nets 0]]] driver_x driver_y
  set best ""
  foreach points $net_points {
    foreach point $points {
      lassign $point x y
      set cost 0
      foreach others $net_points {
        set nearest ""
        foreach other $others {
          set distance [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
        incr cost $nearest
      }
      set tie [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$best eq "" || $cost < [lindex $best 0] || ($cost == [lindex $best 0] && $tie < [lindex $best 1])} {
        set best [list $cost $tie $x $y]
      }
    }
  }
  return [lrange $best 2 3]
}

# Add a gate that drives a new net, and place it in fill at the meeting point of some nets, its inputs unless given
# The inputs are nets in the alphabetical order of the master's input pins (A1 A2 B1, A_N B).
proc add_gate {master_name output inputs {meet {}}} {
  global block new_cells
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master ${output}_gate]
  set net [odb::dbNet_create $block $output]
  set input_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $net
    } else {
      lappend input_pins [$mterm getName]
    }
  }
  set input_pins [lsort $input_pins]
  if {[llength $input_pins] != [llength $inputs]} {
    error "status_eco: $master_name takes [llength $input_pins] inputs, not [llength $inputs]"
  }
  foreach pin $input_pins input $inputs {
    [$inst findITerm $pin] connect $input
  }
  if {$meet eq ""} {
    set meet $inputs
  }
  place_in_fill $inst {*}[meeting_point $inst $meet]
  dict set new_cells [$inst getName] $inputs
  return $net
}
set new_cells [dict create]

# Route against the layers and reserves of the routing stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -start_incremental

# Decode the status read in the bridge
lassign [source_nets u_bridge.state\[1\] u_bridge.decode_resp\[1\] u_bridge.decode_resp\[0\] u_bridge.decode_unit] \
  state_1 response_1 response_0 decode_unit
lassign [source_nets u_bridge.write_q u_bridge.addr_q\[2\] u_bridge.addr_q\[0\]] write address_2 address_0
lassign [source_nets u_bridge.state\[0\] u_bridge.addr_q\[1\]] state_0 address_1
set read_low_a [add_gate sg13g2_nor4_1 status_read_low_a [list $state_1 $response_1 $response_0 $decode_unit]]
set read_low_b [add_gate sg13g2_nor3_1 status_read_low_b [list $write $address_2 $address_0]]
set status_read [add_gate sg13g2_and4_1 status_read [list $read_low_a $read_low_b $state_0 $address_1]]

# Collect pending work in the scheduler, the event queue and the ingress
# The ingress's update and port registers lie far west of port_push, so a buffered copy of port_push goes west and
# one net comes back.
set pending_idle [add_gate sg13g2_nor3_1 status_pending_idle [source_nets u_scheduler.pending\[2:0\]]]
set port_push [add_gate sg13g2_buf_2 status_port_push [source_nets u_ingress.port_push]]
set ingress_inputs [source_nets u_ingress.update_valid u_ingress.update_trigger u_ingress.port_valid]
set ingress_idle [add_gate sg13g2_a22oi_1 status_ingress_idle [concat $ingress_inputs [list $port_push]] $ingress_inputs]
set count_zero_a [add_gate sg13g2_nor3_1 status_count_zero_a [source_nets u_event_queue.count\[2:0\]]]
set count_zero_b [add_gate sg13g2_nor2_1 status_count_zero_b [source_nets u_event_queue.count\[4:3\]]]
set queue_busy [add_gate sg13g2_nand3_1 status_queue_busy [list $count_zero_a $count_zero_b $ingress_idle]]
set work_pending [add_gate sg13g2_nand2b_1 status_work_pending [list $queue_busy $pending_idle] \
  [list [[$rdata_4 findITerm D] getNet]]]

# Compare the egress pointers
# Each bit of the output pointer is compared with the read pointer, or with the commit pointer where the read pointer
# would exceed Liberty's fanout limit of 8. Either serves, since the read and commit pointers must be equal as well.
set references [dict create]
set pointer_diffs {}
for {set index 0} {$index <= 8} {incr index} {
  lassign [source_nets u_egress.read_ptr\[$index\] u_e2e.commit_ptr\[$index\]] read commit
  lappend pointer_diffs [add_gate sg13g2_xor2_1 status_commit_diff_$index [list $read $commit]]
  dict set references $index [expr {[llength [$read getITerms]] < 9 ? $read : $commit}]
}
foreach index {2 3 4 5 6 7 8} {
  lappend pointer_diffs [add_gate sg13g2_xor2_1 status_out_diff_$index \
    [concat [source_nets u_egress.out_ptr\[$index\]] [list [dict get $references $index]]]]
}
set pointer_zeros {}
foreach {a b c d} $pointer_diffs {
  lappend pointer_zeros [add_gate sg13g2_nor4_1 status_pointer_zero_[llength $pointer_zeros] [list $a $b $c $d]]
}
set pointer_busy [add_gate sg13g2_buf_4 status_pointer_busy \
  [list [add_gate sg13g2_nand4_1 status_pointer_differ $pointer_zeros]]]

# Compare output pointer bits 0 and 1 where they lie, with the stream's valid below the lower egress memory
# Buffered copies of the reference bits go there, and one net comes back.
set far_diffs {}
foreach index {0 1} {
  set copy [add_gate sg13g2_buf_2 status_pointer_copy_$index [list [dict get $references $index]]]
  set out [source_nets u_egress.out_ptr\[$index\]]
  lappend far_diffs [add_gate sg13g2_xor2_1 status_out_diff_$index [concat $out [list $copy]]]
}
set out_busy [add_gate sg13g2_or3_2 status_out_busy [concat $far_diffs [source_nets u_egress.m_egr_tvalid]]]

# Collect the end-to-end stages and the packer
set e2e_zeros {}
lappend e2e_zeros [add_gate sg13g2_nor4_1 status_e2e_zero_0 [source_nets u_e2e.queue_count\[3:0\]]]
lappend e2e_zeros [add_gate sg13g2_nor4_1 status_e2e_zero_1 [source_nets u_e2e.done_count\[3:0\]]]
lappend e2e_zeros [add_gate sg13g2_nor4_1 status_e2e_zero_2 \
  [source_nets u_e2e.stage1\[29\] u_e2e.stage2\[29\] u_e2e.stage3\[15\] u_e2e.egb_a_men]]
set phase [source_nets u_e2e.phase\[1:0\]]
lappend e2e_zeros [add_gate sg13g2_nor4_1 status_e2e_zero_3 [concat $phase [list $pointer_busy $out_busy]]]
set e2e_busy [add_gate sg13g2_nand4_1 status_e2e_busy $e2e_zeros]
set packer [source_nets u_packer.cur_valid u_packer.next_valid]
set sending [add_gate sg13g2_or3_2 status_sending [concat $packer [list $e2e_busy]]]

# Merge the status bits into the read data
set changed_nets {}
foreach register [list $rdata_4 $rdata_5] bit {4 5} term [list $work_pending $sending] {
  set data_pin [$register findITerm D]
  set old_data [$data_pin getNet]
  set new_data [add_gate sg13g2_a21o_1 status_rdata_$bit [list $status_read $term $old_data] [list $old_data]]
  $data_pin disconnect
  $data_pin connect $new_data
  lappend changed_nets $old_data
}
note "added [dict size $new_cells] gates, removed [llength $removed_fill] fill cells"

# Keep every start cell and net out of repair
set kept [dict create]
foreach object [concat [$block getNets] [$block getInsts]] {
  if {[$object isDoNotTouch]} {
    dict set kept $object 1
  } elseif {[dict exists $start_wires [$object getName]] || [dict exists $start_cells [$object getName]]} {
    $object setDoNotTouch 1
  }
}

# Repair the limits on the new nets
estimate_parasitics -placement
repair_design
foreach object [concat [$block getNets] [$block getInsts]] {
  if {![dict exists $kept $object]} {
    $object setDoNotTouch 0
  }
}

# Place the repair's buffers in fill too
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![dict exists $new_cells $name]} {
    lappend repair_cells $inst
    lassign [$inst getLocation] x y
    place_in_fill $inst [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + $row_height / 2}]
  }
}
note "repair added [llength $repair_cells] cells: [lsort [lmap inst $repair_cells {[$inst getMaster] getName}]]"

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
    puts "status_eco: start cell $name has moved or changed"
    incr moved
  }
}
if {$moved > 0} {
  error "status_eco: $moved start cells moved or changed"
}
note "every start cell but [llength $removed_fill] removed fill cells keeps its master and place"

# Take the wires off the new and changed nets, and route them
set route_nets [dict create]
foreach net [concat $loaded_nets $changed_nets] {
  dict set route_nets [$net getName] $net
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set route_nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $route_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "routing [dict size $route_nets] nets: [llength $loaded_nets] loaded source nets, [llength $changed_nets] old data nets\
  and [expr {[dict size $route_nets] - [llength $loaded_nets] - [llength $changed_nets]}] new nets"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# Check the antenna rules
# A violation on a start net stops the run, since only the routed nets may change.
set violations [check_antennas -report_file $stage_dir/antenna.rpt]
note "$violations nets break the antenna rules after routing"
if {$violations > 0} {
  error "status_eco: $violations nets break the antenna rules, see $stage_dir/antenna.rpt"
}

# Fill the gaps that the new cells left
set fill_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
filler_placement $fill_cells
global_connect
check_placement
set fill_after [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
note "removed [llength $removed_fill] fill cells and added [expr {$fill_after - $fill_before}]"

# Check the routes on the whole die
drt::check_drc -output_file $stage_dir/drc.rpt
set markers [regexp -all -line {^\s*violation type} [exec cat $stage_dir/drc.rpt]]
note "$markers routing rule markers on the whole die"
if {$markers > 0} {
  error "status_eco: $markers routing rule markers, see $stage_dir/drc.rpt"
}

# Compare every start net's wires with the start
set rerouted {}
set neighbours {}
dict for {name code} $start_wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "status_eco: start net $name is gone"
  }
  if {[wire_code $net] ne $code} {
    lappend rerouted $name
    if {![dict exists $route_nets $name]} {
      lappend neighbours $name
    }
  }
}
note "the router changed the wires of [llength $rerouted] start nets, [llength $neighbours] of them not routed on purpose"
foreach name $neighbours {
  note "  neighbour rerouted: $name"
}

# Write the database ahead of extraction, which drops the router's patches
write_db $stage_dir/status.odb
note "wrote $stage_dir/status.odb after [expr {[clock seconds] - $started}] s"

# Time the result on extracted parasitics
write_corner_spefs $stage_dir status_after
read_scene_spefs $stage_dir status_after
report_scene_timing $stage_dir status_after
set slacks_after [endpoint_slacks]
set sources_after [source_slacks]

# Tabulate the worst slack of each mode and corner
note ""
note [format "%-20s %10s %10s %10s %10s" scene setup_before setup_after hold_before hold_after]
foreach before [split [string trim [exec cat $stage_dir/status_before_timing.rpt]] \n] \
  after [split [string trim [exec cat $stage_dir/status_after_timing.rpt]] \n] {
  regexp {scene=(\S+) setup_wns=(\S+) .* hold_wns=(\S+)} $before -> scene setup_before hold_before
  regexp {scene=(\S+) setup_wns=(\S+) .* hold_wns=(\S+)} $after -> scene setup_after hold_after
  note [format "%-20s %10s %10s %10s %10s" $scene $setup_before $setup_after $hold_before $hold_after]
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
note "$limits slew, capacitance and fanout violations after the change"

# Report the worst new paths, which end at the merged read-data bits
set new_pins [get_pins {status_rdata_4_gate/A1 status_rdata_4_gate/A2 status_rdata_5_gate/A1 status_rdata_5_gate/A2}]
note ""
foreach corner $corners {
  set scenes [lsearch -all -inline -glob [scene_names] *_$corner]
  foreach delay {max min} {
    report_checks -through $new_pins -path_delay $delay -scenes $scenes -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $stage_dir/status_new_${delay}_$corner.rpt
    note [format "worst new path, %s at %s: %.3f ns" [dict get {max setup min hold} $delay] $corner \
      [worst_slack_through $new_pins $delay $corner]]
  }
}

# Compare the paths through each loaded source net
note ""
note [format "%-32s %9s %9s %9s %9s %9s %9s %9s %9s" "source net (slack in ns)" \
  setup_slow before setup_fast before hold_slow before hold_fast before]
foreach net $loaded_nets {
  set name [$net getName]
  set row [list $name]
  foreach check {max/slow max/fast min/slow min/fast} {
    lappend row [format %.3f [dict get $sources_after $name $check]] [format %.3f [dict get $sources_before $name $check]]
  }
  note [format "%-32s %9s %9s %9s %9s %9s %9s %9s %9s" {*}$row]
}

# Compare each endpoint's slack with the start
set losses 0
set losing_pins [dict create]
set failures 0
note ""
dict for {key before} $slacks_before {
  if {![dict exists $slacks_after $key]} {
    note "endpoint no longer timed: $key"
    incr failures
    continue
  }
  set after [dict get $slacks_after $key]
  if {$after < $before - 0.010} {
    note [format "endpoint loses %.1f ps: %s %.4f -> %.4f" [expr {($before - $after) * 1000}] $key $before $after]
    incr losses
    set pin [lindex [split $key /] end-1]/[lindex [split $key /] end]
    if {![dict exists $losing_pins $pin] || [dict get $losing_pins $pin] < $before - $after} {
      dict set losing_pins $pin [expr {$before - $after}]
    }
  }
  if {$after < 0} {
    incr failures
  }
}
note "[dict size $slacks_before] endpoint checks compared, $losses at [dict size $losing_pins] pins lose more than 10 ps,\
  $failures fail or are lost"
note "run time [expr {[clock seconds] - $started}] s"
close $summary
if {$failures > 0 || $limits > 0} {
  error "status_eco: $failures endpoint checks fail and $limits limits are broken after the change"
}
