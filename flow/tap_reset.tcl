# Test-mode reset trunk of the TAP

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_report [open $stage_dir/tap_reset.rpt w]

# Write a line to the log and to the report
proc trunk_note {text} {
  puts "tap_reset: $text"
  puts $::trunk_report $text
}

# Return the centre of an instance, as {x y}
proc trunk_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the reset net of the TAP's data register
# In the scan modes the reset synchronizer passes trst_n straight to this net, which clears every TAP flop.
set reset_net ""
foreach inst [$block getInsts] {
  if {[string match u_tap.dr_shift* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    set reset_net [[$inst findITerm RESET_B] getNet]
    break
  }
}
if {$reset_net eq "" || $reset_net eq "NULL"} {
  error "tap_reset: no reset net on the TAP's data register"
}

# Walk back through the buffers that timing-driven placement put on the net, to the test-mode selection
proc trunk_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "tap_reset: [$net getName] has no driver"
  }
  return [$driver getInst]
}
set source [trunk_driver $reset_net]
while {[string match {sg13g2_buf_*} [[$source getMaster] getName]]} {
  set reset_net [[$source findITerm A] getNet]
  set source [trunk_driver $reset_net]
}
if {[string match {sg13g2_inv_*} [[$source getMaster] getName]]} {
  error "tap_reset: [$reset_net getName] is driven by inverter [$source getName]"
}
lassign [trunk_centre $source] source_x source_y

# Take out those buffers, so that every load hangs on the selection's output
proc trunk_flatten {net top} {
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
      continue
    }
    set below [[$inst findITerm X] getNet]
    incr removed [trunk_flatten $below $top]
    foreach load [$below getITerms] {
      if {[$load getInst] ne $inst} {
        $load connect $top
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
    incr removed
  }
  return $removed
}
trunk_note "[trunk_flatten $reset_net $reset_net] buffers of placement taken off [$reset_net getName]"

# Build a tree over the loads by quartering them until eight or fewer remain in a group
# A group is halved along its longer side, and each half again. Each group of eight or fewer gets a buf_8 at the
# centre of its loads, and each larger group a buf_16 at the centre of its quarters' buffers, so that the tree is
# three or four stages deep over the TAP's 180 loads.
set loads {}
foreach iterm [$reset_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [trunk_centre [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
  }
}
set tree_buffers 0
set tree_depth 0
set planned_nets {}
set planned_cells {}

# Halve a list of loads along the longer side of their box
proc trunk_halves {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Build the tree below a group of loads, and return its buffer's input pin and place
proc trunk_tree {loads depth} {
  global block
  set count [llength $loads]
  set master [[ord::get_db] findMaster [expr {$count <= 8 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]]
  set buffer [odb::dbInst_create $block $master tap_reset_tree_$::tree_buffers]
  set net [odb::dbNet_create $block tap_reset_tree_${::tree_buffers}_output]
  incr ::tree_buffers
  set ::tree_depth [expr {max($::tree_depth, $depth)}]
  [$buffer findITerm X] connect $net
  lappend ::planned_cells $buffer
  lappend ::planned_nets $net
  if {$count <= 8} {
    set sinks [lmap load $loads {list [lindex $load 0] [lindex $load 1] [lindex $load 2]}]
  } else {
    set groups {}
    foreach half [trunk_halves $loads] {
      if {[llength $half] <= 8} {
        lappend groups $half
      } else {
        lappend groups {*}[trunk_halves $half]
      }
    }
    set sinks [lmap group $groups {trunk_tree $group [expr {$depth + 1}]}]
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks]))}]
  foreach sink $sinks {
    [lindex $sink 0] connect $net
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}
lassign [trunk_tree $loads 1] root_input end_x end_y
trunk_note [format "tree of %d buffers, %d deep, over %d loads, its root at (%.1f, %.1f) um" $tree_buffers \
  $tree_depth [llength $loads] [expr {$end_x / double($dbu)}] [expr {$end_y / double($dbu)}]]

# Run a trunk from the selection to the tree's root, with a buf_8 at the selection and one every 400 um or less
# A buf_8 drives 400 um of Metal2 and Metal3 with a slew well inside the limit at the slow corner. The trunk, the
# tree and their nets are kept from optimization, so that no repair takes them apart or turns them into a chain of
# small buffers, as the repair of the unplanned net did (16 buffers deep at the data register in release 2.0).
set length [expr {abs($end_x - $source_x) + abs($end_y - $source_y)}]
set spacing [expr {400 * $dbu}]
set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set previous $reset_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr {$source_x + ($end_x - $source_x) * $stage / $stages}]
  set y [expr {$source_y + ($end_y - $source_y) * $stage / $stages}]
  set buffer [odb::dbInst_create $block $master tap_reset_trunk_$stage]
  set net [odb::dbNet_create $block tap_reset_trunk_${stage}_output]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend planned_cells $buffer
  lappend planned_nets $net
  trunk_note [format "trunk stage %d at (%.1f, %.1f) um" $stage [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set previous $net
}
$root_input connect $previous

# Keep the cells and nets once every connection is made, since a kept one takes no new connection
foreach inst $planned_cells {
  $inst setDoNotTouch 1
}
foreach net $planned_nets {
  $net setDoNotTouch 1
}
trunk_note [format "trunk of %d buf_8 over %.1f um from (%.1f, %.1f) um" $stages [expr {$length / double($dbu)}] \
  [expr {$source_x / double($dbu)}] [expr {$source_y / double($dbu)}]]
close $trunk_report
global_connect
