# Picture of the routed rbs_top

source [file dirname [info script]]/setup.tcl

# Read the final layout
read_physical_views
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale [expr {double($::env(WIDTH)) / [$die dx]}]

# Write drawing commands that ring each group of the cells named by MARK (spare_*), labelled by its second field
# The image shows exactly the die, so a point's pixel follows from the width alone.
if {[info exists ::env(MARK)] && $::env(MARK) ne ""} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[string match $::env(MARK) [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend groups [lindex [split [$inst getName] _] 1] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set marks [open $::env(MARKS) w]
  dict for {group points} $groups {
    set x_sum 0
    set y_sum 0
    foreach {x y} $points {
      incr x_sum $x
      incr y_sum $y
    }
    set count [expr {[llength $points] / 2}]
    set column [expr {round(($x_sum / $count - [$die xMin]) * $scale)}]
    set line [expr {round(([$die yMax] - $y_sum / $count) * $scale)}]
    puts $marks "circle $column,$line [expr {$column + 7}],$line"
    puts $marks "text [expr {$column + 8}],[expr {$line - 6}] '$group'"
  }

  # Ring the islands of the cells listed in USED, and draw a line from the driver of each net of CONNECTIONS to the
  # cell that it joins
  if {[info exists ::env(USED)] && $::env(USED) ne ""} {
    set used_groups [dict create]
    foreach name [split [string trim [exec cat $::env(USED)]] \n] {
      dict set used_groups [lindex [split $name _] 1] 1
    }
    foreach group [dict keys $used_groups] {
      set points [dict get $groups $group]
      set x_sum 0
      set y_sum 0
      foreach {x y} $points {
        incr x_sum $x
        incr y_sum $y
      }
      set count [expr {[llength $points] / 2}]
      set column [expr {round(($x_sum / $count - [$die xMin]) * $scale)}]
      set line [expr {round(([$die yMax] - $y_sum / $count) * $scale)}]
      puts $marks "used circle $column,$line [expr {$column + 9}],$line"
    }
    set lines 0
    foreach pair [split [string trim [exec cat $::env(CONNECTIONS)]] \n] {
      lassign $pair inst_name net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "picture: no $inst_name or $net_name in the layout"
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      set ends {}
      foreach cell [list $driver $inst] {
        set box [$cell getBBox]
        lappend ends [expr {round((([$box xMin] + [$box xMax]) / 2 - [$die xMin]) * $scale)}] \
          [expr {round(([$die yMax] - ([$box yMin] + [$box yMax]) / 2) * $scale)}]
      }
      puts $marks [format "used line %d,%d %d,%d" {*}$ends]
      incr lines
    }
    puts "picture: [dict size $used_groups] islands in use and $lines connections of the fix"
  }
  close $marks
  puts "picture: [dict size $groups] groups of $::env(MARK) in $::env(MARKS)"
}

# Draw cells, macros, and the signal and clock wires
# Fill cells are left out, so that the rows show how full they are.
save_image -width $::env(WIDTH) \
  -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE)
puts "picture: $::env(IMAGE)"
