# Power grid of rbs_top

# Join the supply pins of cells and macros
# The macros' array supply is tied to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw the core grid
# Metal1 rails feed the rows and join vertical TopMetal1 straps, which carry the current to the north
# and south edges. Straps 8 um wide every 30 um cover 27% of TopMetal1, above the kit's least density
# of 25%.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -followpins -width 0.44
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 60.0 -spacing 22.0 -offset 15.0

# Join each rail to the straps above it by a stack three cuts wide
# A stack as wide as the strap takes every vertical track under it on Metal2 and Metal4, a quarter of the core's.
# Three cuts a rail still carry a row's current with a drop of well under a millivolt.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 3

# Draw the Metal5 mesh as a grid of its own
# The horizontal Metal5 straps join the TopMetal1 straps across the core. In the rails' grid they would
# be taken as the layer that the parallel rails must reach, and every row would count as unconnected.
# Each strap lies in the middle of a row, clear of the via stacks on the rails.
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh -layer Metal5 -width 2.0 -pitch 37.8 -spacing 16.9 -offset 1.89
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# Draw the macro grid
# Metal5 straps cross the upright Metal4 supply pins of each SRAM. The first VDD strap is centred 3 um
# inside the macro and they repeat every 40 um, so that a VDD strap crosses the short VDD pins in the
# 47 um band at the pin edge in either orientation, and the others the array supply above it.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_.*} -grid_over_boundary -halo {2 2 2 2} -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 40.0 -spacing 17.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Collect the TopMetal1 straps of one net as x ranges in database units
proc top_straps {net layer} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox getDY] > [$sbox getDX]} {
        lappend straps [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  return $straps
}

# Draw the supply bars and pins
# Each of the north and south margins holds six TopMetal1 bars, VDD and VSS in turn, each under one
# pin. A bar joins the straps of its own net that end below it, and the straps of the other net stop
# at the core edge, so that no strap crosses a bar of the other net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer [[$block getTech] findLayer TopMetal1]
set core [$block getCoreArea]
set die [$block getDieArea]
set bar_height [expr {int(12.0 * $dbu)}]
set bar_gap [expr {int(10.0 * $dbu)}]
set bar_inset [expr {int(3.45 * $dbu)}]
set bar_count 6
set segment [expr {([$core xMax] - [$core xMin]) / $bar_count}]
set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
foreach net_name {VDD VSS} {
  set net [dict get $nets $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial
  dict set bterms $net_name $bterm
  dict set swires $net_name [odb::dbSWire_create $net ROUTED]
  dict set straps $net_name [top_straps $net $top_layer]
}
foreach edge {north south} {
  if {$edge eq "north"} {
    set bar_low [expr {[$die yMax] - $bar_inset - $bar_height}]
    set bar_high [expr {[$die yMax] - $bar_inset}]
    set first VDD
  } else {
    set bar_low [expr {[$die yMin] + $bar_inset}]
    set bar_high [expr {[$die yMin] + $bar_inset + $bar_height}]
    set first VSS
  }
  for {set i 0} {$i < $bar_count} {incr i} {
    set net_name [expr {($i % 2 == 0) == ($first eq "VDD") ? "VDD" : "VSS"}]
    set swire [dict get $swires $net_name]
    set left [expr {[$core xMin] + $i * $segment + $bar_gap / 2}]
    set right [expr {[$core xMin] + ($i + 1) * $segment - $bar_gap / 2}]
    odb::dbSBox_create $swire $top_layer $left $bar_low $right $bar_high STRIPE
    set joined 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x_min x_max y_min y_max
      if {$x_min < $left || $x_max > $right} {
        continue
      }
      if {$edge eq "north"} {
        odb::dbSBox_create $swire $top_layer $x_min $y_max $x_max $bar_high STRIPE
      } else {
        odb::dbSBox_create $swire $top_layer $x_min $bar_low $x_max $y_min STRIPE
      }
      incr joined
    }
    set pin [odb::dbBPin_create [dict get $bterms $net_name]]
    odb::dbBox_create $pin $top_layer $left $bar_low $right $bar_high
    $pin setPlacementStatus FIRM
    puts [format "pdn: %s bar %d on %s, %.1f to %.1f um, %d straps" $edge $i $net_name \
      [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] $joined]
    if {$joined == 0} {
      error "pdn: the $edge bar $i of $net_name joins no strap"
    }
  }
}
