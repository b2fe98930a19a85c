# Routes of the worst SRAM paths

# Take the inputs from the environment
foreach name {FINAL_DIR REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "sram-routes: $name is not set"
  }
}
set final_dir $::env(FINAL_DIR)
set report_path $::env(REPORT)
set path_limit 200
if {[info exists ::env(PATHS)] && $::env(PATHS) ne ""} {
  set path_limit $::env(PATHS)
}
if {![string is integer -strict $path_limit] || $path_limit < 1} {
  error "sram-routes: PATHS must be a positive count, not $path_limit"
}
set sdc_dir [file normalize [file join [file dirname [info script]] .. constraints]]
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
  set sdc_dir $::env(SDC_DIR)
}
set grade 120
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
if {![dict exists {120 8.333 150 6.666} $grade]} {
  error "sram-routes: no speed grade $grade, only 120 and 150"
}
foreach file [list $final_dir/rbs_top.odb $final_dir/rbs_top_slow.spef $sdc_dir/func.sdc] {
  if {![file readable $file]} {
    error "sram-routes: cannot read $file"
  }
}
set start_time [clock seconds]

# Read the libraries of the slow corner
# The flow's setup takes the thread count and the kit from the environment, so both fall back to the
# values that the command line and the flow use.
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) [thread_count]
}
if {![info exists ::env(PDK_ROOT)]} {
  set ::env(PDK_ROOT) /opt/pdk
}
set corners slow
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

# Read the routed design and its parasitics
puts "sram-routes: reading $final_dir/rbs_top.odb"
read_db $final_dir/rbs_top.odb
set_wire_values
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_modes_with_trees func $sdc_dir
read_scene_spefs $final_dir rbs_top
set scene func_slow
if {$scene ni [scene_names]} {
  error "sram-routes: no scene $scene after reading the constraints"
}

# Check that the constraints run at the grade's period
# A constraint set without the grade selection would otherwise time every grade at 120 MHz.
set core_period [get_property [get_clocks clk_core] period]
if {abs($core_period - [dict get {120 8.333 150 6.666} $grade]) > 0.0005} {
  error "sram-routes: clk_core runs at $core_period ns in $sdc_dir, not at the period of grade $grade"
}
puts "sram-routes: mode func at slow, grade $grade, clk_core $core_period ns"

# Check that the parasitics cover the drivers
# Unconnected outputs (the flops' Q_N) count as unannotated, so only drivers of a net are held against the SPEF.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
  || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "sram-routes: cannot read the parasitic annotation report"
}
set unannotated $partial
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "sram-routes: the annotation report names $name, which the timer cannot find"
  }
  if {[$pin net] ne "NULL"} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  error "sram-routes: $unannotated drivers of nets lack parasitics from rbs_top_slow.spef"
}
puts "sram-routes: every net driver annotated, $listed unconnected outputs left out"

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "sram-routes: no RM_IHPSG13 macros in the design"
}
set macro_names [lsort [lmap inst $macros {$inst getName}]]
set macro_cells [get_cells $macro_names]
if {[llength $macro_cells] != [llength $macro_names]} {
  error "sram-routes: the timer finds [llength $macro_cells] of [llength $macro_names] macros"
}
puts "sram-routes: [llength $macro_names] macros"

# Collect the worst setup paths from and to the macros
# Each search keeps the worst path to each endpoint, so that a path from one macro pin to one flop counts once.
set candidates {}
set seen [dict create]
foreach direction {-from -to} {
  foreach path_end [find_timing_paths $direction $macro_cells -path_delay max -scenes $scene \
    -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set start_pin [$path_end startpoint]
    set end_pin [$path_end endpoint]
    set start_cell [expr {[$start_pin is_top_level_port] ? "" : [get_full_name [$start_pin instance]]}]
    set end_cell [expr {[$end_pin is_top_level_port] ? "" : [get_full_name [$end_pin instance]]}]
    set touched [lsort -unique [lmap cell [list $start_cell $end_cell] {
      expr {$cell in $macro_names ? $cell : [continue]}
    }]]
    if {[llength $touched] == 0} {
      error "sram-routes: path to [get_full_name $end_pin] neither starts nor ends at a macro"
    }
    set key "[get_full_name $start_pin] [get_full_name $end_pin]"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    lappend candidates [list [expr {[$path_end slack] * 1e9}] $path_end $touched]
    incr found($direction)
  }
}
puts "sram-routes: [expr {[info exists found(-from)] ? $found(-from) : 0}] paths from the macros and\
  [expr {[info exists found(-to)] ? $found(-to) : 0}] to them"
set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$path_limit - 1}]]
if {[llength $candidates] == 0} {
  error "sram-routes: no setup path starts or ends at a macro"
}
puts [format "sram-routes: %d paths, slack %.3f to %.3f ns" [llength $candidates] [lindex $candidates 0 0] \
  [lindex $candidates end 0]]

# Find the channels between facing macros and between a macro and the core edge where rows sit
# This follows the channel usage report, so that both name the same channels.
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set y [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [list $x $y [expr {$x > 0 && $y > 0}]]
}

proc free_of_macros {box skipped} {
  global macro_boxes
  foreach {name macro_box} $macro_boxes {
    if {$name ni $skipped && [lindex [overlap $box $macro_box] 2]} {
      return 0
    }
  }
  return 1
}

set macro_boxes [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  dict set macro_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_boxes [dict create {*}[concat {*}[lmap name $macro_names {list $name [dict get $macro_boxes $name]}]]]
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channels {}
for {set i 0} {$i < [llength $macro_names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macro_names]} {incr j} {
    set first [lindex $macro_names $i]
    set second [lindex $macro_names $j]
    lassign [dict get $macro_boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $macro_boxes $second] bx0 by0 bx1 by1
    lassign [overlap [dict get $macro_boxes $first] [dict get $macro_boxes $second]] along_x along_y
    if {$along_x > 0 && $along_y <= 0} {
      set box [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      set gap [expr {-$along_y}]
      set length $along_x
    } elseif {$along_y > 0 && $along_x <= 0} {
      set box [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      set gap [expr {-$along_x}]
      set length $along_y
    } else {
      continue
    }
    if {$gap > 0 && $gap <= $length && [free_of_macros $box [list $first $second]]} {
      lappend channels "$first - $second" $box
    }
  }
}
set core [$block getCoreArea]
foreach {name box} $macro_boxes {
  lassign $box mx0 my0 mx1 my1
  foreach {side edge_box} [list west [list [$core xMin] $my0 $mx0 $my1] east [list $mx1 $my0 [$core xMax] $my1] \
    south [list $mx0 [$core yMin] $mx1 $my0] north [list $mx0 $my1 $mx1 [$core yMax]]] {
    lassign $edge_box ex0 ey0 ex1 ey1
    if {$side in {west east}} {
      set gap [expr {$ex1 - $ex0}]
      set length [expr {$ey1 - $ey0}]
    } else {
      set gap [expr {$ey1 - $ey0}]
      set length [expr {$ex1 - $ex0}]
    }
    if {$gap <= 0 || $gap > $length || ![free_of_macros $edge_box [list $name]]} {
      continue
    }
    set rows 0
    foreach row_box $row_boxes {
      incr rows [lindex [overlap $edge_box $row_box] 2]
    }
    if {$rows > 0} {
      lappend channels "$name - core $side" $edge_box
    }
  }
}
if {[llength $channels] == 0} {
  error "sram-routes: no channels found between the macros"
}
puts "sram-routes: [expr {[llength $channels] / 2}] channels"

# Return the routed length, the layers and the channel crossings of a net's wire
# Length is the sum of the wire's segments, centre line to centre line, as the database gives them; vias add none.
proc measure_wire {net} {
  global channels dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "sram-routes: net [$net getName] has no routed wire"
  }
  set length 0
  set layers {}
  set crossings [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    lappend layers $layer
    incr length [$shape getLength]
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    foreach {channel channel_box} $channels {
      if {[lindex [overlap $box $channel_box] 2]} {
        dict set crossings $channel $layer 1
      }
    }
  }
  if {$length != [$wire getLength]} {
    error "sram-routes: net [$net getName] sums to $length but its wire gives [$wire getLength]"
  }
  set crossings [dict map {channel on} $crossings {lsort [dict keys $on]}]
  return [list [expr {$length / double($dbu)}] [lsort -unique $layers] $crossings]
}

# Return the half-perimeter of the box around the centres of a net's pins, and the pin count
proc pin_span {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {[llength $xs] < 2} {
    error "sram-routes: net [$net getName] has fewer than two pins"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  return [list $span [llength $xs]]
}

# Walk each path and measure every net arc on it
# An arc's delay is the arrival at the sink less that at the driver.
set arcs [dict create]
set nets [dict create]
set paths {}
set index 0
foreach candidate $candidates {
  lassign $candidate slack path_end touched
  incr index
  set points [$path_end points]
  set path_arcs {}
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    set here [lindex $points $i]
    set next [lindex $points [expr {$i + 1}]]
    set driver [$here pin]
    set sink [$next pin]
    if {![$driver is_driver] || ![$sink is_load] || [$driver net] ne [$sink net] || [$driver net] eq "NULL"} {
      continue
    }
    set net_delay [expr {([$next arrival] - [$here arrival]) * 1e9}]
    set db_net [sta::sta_to_db_net [$driver net]]
    if {$db_net eq "NULL" || $db_net eq ""} {
      error "sram-routes: no database net for [get_full_name [$driver net]]"
    }
    set net_name [$db_net getName]
    if {![dict exists $nets $net_name]} {
      lassign [measure_wire $db_net] routed layers crossings
      lassign [pin_span $db_net] span pins
      set extra [expr {$routed - $span}]
      set detour [expr {$routed > 1.25 * $span && $extra > 30.0}]
      dict set nets $net_name [dict create routed $routed span $span pins $pins layers $layers \
        crossings $crossings extra $extra detour $detour driver [get_full_name $driver]]
    }
    set key "$net_name [get_full_name $sink]"
    set figures [dict get $nets $net_name]
    if {![dict exists $arcs $key] || $slack < [dict get $arcs $key slack]} {
      dict set arcs $key [dict create net $net_name driver [get_full_name $driver] sink [get_full_name $sink] \
        delay $net_delay cost "" slack $slack path $index]
    }
    lappend path_arcs $key
  }
  if {[llength $path_arcs] == 0} {
    error "sram-routes: path $index to [get_full_name [$path_end endpoint]] holds no net arc"
  }
  lappend paths [dict create index $index slack $slack start [get_full_name [$path_end startpoint]] \
    end [get_full_name [$path_end endpoint]] macros $touched arcs $path_arcs]
}
set flagged_nets [dict keys [dict filter $nets script {name figures} {dict get $figures detour}]]
puts "sram-routes: [dict size $nets] nets and [dict size $arcs] arcs on the paths, [llength $flagged_nets] detours"

# Time the cost of each detour's extra length
# A load set on a net takes the place of its extracted parasitics, so the net is timed twice as a lumped load: with
# its extracted wire capacitance, and with the share of it that the span would take. The rise of the latest arrival
# at each sink is the cost, driver delay included and the extra wire resistance left out. The loads stay on the nets,
# so this comes after every other timing figure has been read.
set scene_object [sta::find_scene $scene]
proc latest_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
foreach name $flagged_nets {
  set figures [dict get $nets $name]
  set net [[sta::find_pin [dict get $figures driver]] net]
  set wire_load [expr {[$net wire_capacitance $scene_object max] * 1e12}]
  set span_load [expr {$wire_load * [dict get $figures span] / [dict get $figures routed]}]
  set sinks [lmap key [dict keys $arcs] {expr {[dict get $arcs $key net] eq $name ? $key : [continue]}}]
  set_load $span_load $net
  set before [lmap key $sinks {latest_arrival [sta::find_pin [dict get $arcs $key sink]]}]
  set_load $wire_load $net
  foreach key $sinks arrival $before {
    dict set arcs $key cost [expr {[latest_arrival [sta::find_pin [dict get $arcs $key sink]]] - $arrival}]
  }
}
if {[llength $flagged_nets] > 0} {
  set worst [lindex [lsort -real -decreasing -index 1 [lmap key [dict keys $arcs] {
    expr {[dict get $arcs $key cost] eq "" ? [continue] : [list [dict get $arcs $key net] [dict get $arcs $key cost]]}
  }]] 0]
  puts [format "sram-routes: detours timed, the costliest %s at %.4f ns" {*}$worst]
}

# Return the worst extra length and its arc's cost over arcs, and the slack of the paths that hold a detour
proc summarize {arc_keys path_list} {
  global arcs nets
  set counted [dict create]
  set flagged [dict create]
  set worst_extra ""
  set worst_cost ""
  foreach key $arc_keys {
    set name [dict get $arcs $key net]
    dict set counted $name 1
    set figures [dict get $nets $name]
    if {![dict get $figures detour]} {
      continue
    }
    dict set flagged $name 1
    if {$worst_extra eq "" || [dict get $figures extra] > $worst_extra} {
      set worst_extra [dict get $figures extra]
      set worst_cost [dict get $arcs $key cost]
    }
  }
  set slacks {}
  foreach path $path_list {
    foreach key [dict get $path arcs] {
      if {[dict exists $flagged [dict get $arcs $key net]]} {
        lappend slacks [dict get $path slack]
        break
      }
    }
  }
  set extra_text [expr {$worst_extra eq "" ? "-" : [format "%.1f" $worst_extra]}]
  set cost_text [expr {$worst_cost eq "" ? "-" : [format "%.4f" $worst_cost]}]
  set slack_text [expr {[llength $slacks] == 0 ? "-" : [format "%d, worst %.3f" [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks]]}]
  return [list [dict size $counted] [dict size $flagged] $extra_text $cost_text $slack_text]
}

# Summarize by macro
set macro_lines {}
foreach name $macro_names {
  set macro_paths [lmap path $paths {expr {$name in [dict get $path macros] ? $path : [continue]}}]
  if {[llength $macro_paths] == 0} {
    lappend macro_lines [format "%-24s %5d %6s %7s %9s %9s %8s  %s" $name 0 - - - - - -]
    continue
  }
  set macro_arcs [lsort -unique [concat {*}[lmap path $macro_paths {dict get $path arcs}]]]
  lassign [summarize $macro_arcs $macro_paths] count flagged extra cost slacks
  lappend macro_lines [format "%-24s %5d %6d %7d %9s %9s %8.3f  %s" $name [llength $macro_paths] $count $flagged \
    $extra $cost [dict get [lindex $macro_paths 0] slack] $slacks]
}

# Summarize by channel, with the nets that run in it on each layer
set channel_lines {}
foreach {channel box} $channels {
  set channel_arcs [lmap key [dict keys $arcs] {
    expr {[dict exists [dict get $nets [dict get $arcs $key net] crossings] $channel] ? $key : [continue]}
  }]
  set on_layer [dict create]
  foreach name [lsort -unique [lmap key $channel_arcs {dict get $arcs $key net}]] {
    foreach layer [dict get $nets $name crossings $channel] {
      dict incr on_layer $layer
    }
  }
  set layer_text [join [lmap layer [lsort [dict keys $on_layer]] {format "%s %d" $layer [dict get $on_layer $layer]}] ", "]
  lassign [summarize $channel_arcs $paths] count flagged extra cost slacks
  lappend channel_lines [format "%-44s %5d %7d %9s %9s  %-22s  %s" $channel $count $flagged $extra $cost $slacks \
    [expr {$layer_text eq "" ? "-" : $layer_text}]]
}
set outside [lmap key [dict keys $arcs] {
  expr {[dict size [dict get $nets [dict get $arcs $key net] crossings]] == 0 ? $key : [continue]}
}]
lassign [summarize $outside $paths] count flagged extra cost slacks
lappend channel_lines [format "%-44s %5d %7d %9s %9s  %-22s  %s" "(no channel)" $count $flagged $extra $cost $slacks -]

# Write the report
set report [open $report_path w]
puts $report "Routes of the worst SRAM paths of [$block getName]"
puts $report ""
puts $report "Layout: $final_dir/rbs_top.odb with rbs_top_slow.spef"
puts $report [format "Timing: mode func at the slow corner, grade %s (clk_core %s ns), constraints from %s" $grade \
  $core_period $sdc_dir]
puts $report [format "Paths: the %d worst setup paths that start or end at a macro pin, slack %.3f to %.3f ns" \
  [llength $paths] [dict get [lindex $paths 0] slack] [dict get [lindex $paths end] slack]]
puts $report ""
puts $report "Routed is the sum of the net's wire segments, centre line to centre line. Span is the half-perimeter"
puts $report "of the box around the centres of all of the net's pins, so a net with more than three pins is longer"
puts $report "than its span without a detour. A net is a detour where Routed exceeds Span by more than 25% and"
puts $report "more than 30 um. Delay is the arc's net delay on the worst path through it, derated as the"
puts $report "constraints set. Cost, timed for detours only, is how much later the sink's arrival is with the"
puts $report "net's extracted wire capacitance as a lumped load than with the share of it that the span would"
puts $report "take. It takes in the driver's delay and leaves out the resistance of the extra wire."
puts $report ""
puts $report [format "Nets on the paths: %d, arcs: %d, detours: %d" [dict size $nets] [dict size $arcs] \
  [llength $flagged_nets]]
puts $report ""
puts $report "By macro. Slack gives the worst path of the macro, and Detour paths the count and worst slack of"
puts $report "its paths that hold a detour."
puts $report [format "%-24s %5s %6s %7s %9s %9s %8s  %s" Macro Paths Nets Detours "Extra um" "Cost ns" Slack \
  "Detour paths"]
foreach line $macro_lines {
  puts $report $line
}
puts $report ""
puts $report "By channel. A net counts in a channel where a segment of its wire lies inside it, and Layers gives"
puts $report "the count of those nets on each layer there."
puts $report [format "%-44s %5s %7s %9s %9s  %-22s  %s" Channel Nets Detours "Extra um" "Cost ns" "Detour paths" Layers]
foreach line $channel_lines {
  puts $report $line
}
puts $report ""
puts $report "Arcs, detours first, then by extra length"
puts $report [format "%-5s %-24s %-40s %-40s %4s %8s %8s %6s %8s %7s %7s %8s  %-6s %-27s  %s" Path Net Driver Sink \
  Pins "Routed" "Span" Ratio "Extra" "Delay" "Cost" Slack Detour Layers Channels]
set rows [lsort -command {apply {{a b} {
  global arcs nets
  set fa [dict get $nets [dict get $arcs $a net]]
  set fb [dict get $nets [dict get $arcs $b net]]
  if {[dict get $fa detour] != [dict get $fb detour]} {
    return [expr {[dict get $fb detour] - [dict get $fa detour]}]
  }
  return [expr {[dict get $fb extra] > [dict get $fa extra] ? 1 : ([dict get $fb extra] < [dict get $fa extra] ? -1 : 0)}]
}}} [dict keys $arcs]]
foreach key $rows {
  set arc [dict get $arcs $key]
  set figures [dict get $nets [dict get $arc net]]
  set span [dict get $figures span]
  puts $report [format "%-5d %-24s %-40s %-40s %4d %8.1f %8.1f %6s %8.1f %7.4f %7s %8.3f  %-6s %-27s  %s" \
    [dict get $arc path] [dict get $arc net] [dict get $arc driver] [dict get $arc sink] [dict get $figures pins] \
    [dict get $figures routed] $span \
    [expr {$span > 0 ? [format %.2f [expr {[dict get $figures routed] / $span}]] : "-"}] \
    [dict get $figures extra] [dict get $arc delay] \
    [expr {[dict get $arc cost] eq "" ? "-" : [format %.4f [dict get $arc cost]]}] [dict get $arc slack] \
    [expr {[dict get $figures detour] ? "yes" : "no"}] [join [dict get $figures layers] ,] \
    [expr {[dict size [dict get $figures crossings]] == 0 ? "-" : [join [dict keys [dict get $figures crossings]] "; "]}]]
}
puts $report ""
puts $report "Paths"
puts $report [format "%-5s %8s %7s  %-48s %s" Path Slack Detours Startpoint Endpoint]
foreach path $paths {
  set count [llength [lmap key [dict get $path arcs] {
    expr {[dict get $nets [dict get $arcs $key net] detour] ? $key : [continue]}
  }]]
  puts $report [format "%-5d %8.3f %7d  %-48s %s" [dict get $path index] [dict get $path slack] $count \
    [dict get $path start] [dict get $path end]]
}
close $report
puts "sram-routes: report written to $report_path in [expr {[clock seconds] - $start_time}] s"
