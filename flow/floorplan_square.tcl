# Floorplan of the square derivative

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
set stage_dir $::env(STAGE_DIR)

# Read the synthesized netlist
read_physical_views
read_verilog $::env(NETLIST)
link_design $design_top
set_wire_values
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the instances of one master, sorted by name
proc instances_of {master_name {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Find the macros by role
set signal_values [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set layouts [instances_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set descriptors [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set heads [instances_of RM_IHPSG13_1P_512x16_c2_bm_bist *head*]
set links [instances_of RM_IHPSG13_1P_512x16_c2_bm_bist *link*]
set egress [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
foreach {role count} {signal_values 4 layouts 4 descriptors 1 heads 1 links 1 egress 2} {
  if {[llength [set $role]] != $count} {
    error "floorplan: found [llength [set $role]] macros for $role, expected $count"
  }
}
puts "floorplan: 13 macros found by role"

# Sum the areas that the core must hold
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_master [[ord::get_db] findMaster $scan_flop_master]
set scan_flop_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[is_scan_candidate $master]} {
      incr flop_count
      set scan_growth [expr {$scan_growth + $scan_flop_area - $area}]
    }
  }
}

# Size the core to the slot
# The die must fit a square slot of 1,998 um. With the released margins the core takes whole sites and rows,
# rounded down so that neither side of the die passes the slot.
set slot 1998.0
set core_x 9.6
set core_y 18.9
set site_width 0.48
set row_height 3.78
set sites [expr {int(floor(($slot - 2 * $core_x) / $site_width))}]
set rows [expr {int(floor(($slot - 2 * $core_y) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
set routed_cell_area 810821.0
puts [format "floorplan: cells %.0f um2 (%d flops, scan adds %.0f), macros %.0f um2" $cell_area $flop_count $scan_growth $macro_area]
puts [format "floorplan: core %d sites by %d rows, %.2f x %.2f um, die %.2f x %.2f um" $sites $rows \
  $core_width $core_height $die_width $die_height]
puts [format "floorplan: macros take %.1f%% of the core, the released routed cells %.1f%% more" \
  [expr {100.0 * $macro_area / ($core_width * $core_height)}] [expr {100.0 * $routed_cell_area / ($core_width * $core_height)}]]

# Make the die
# The north and south margins hold the supply bars, and the core starts on the routing grid of both
# directions, so that rows, tracks and cell pins line up.
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Make the routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 3.28 -y_pitch 3.28 -x_offset 1.64 -y_offset 1.64
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Set the macro plan
# Channels keep the widths built in the 3:2 layout (141 um above the layouts, a corridor of 162 um for the updates,
# 127.6 um between the egress macros), except the signal-value pair channels. Those were built 97.75 um wide, and the
# lower one still read 58.8% Metal3 usage there, so they take 115 um, which brings the same demand to about 50%.
set edge_margin 20.0
set halo 10.0
set halo_x 15.0
set layout_gap 30.0
set signal_width 685.49
set signal_height 219.77
set layout_width 416.64
set layout_height 191.34
set descriptors_width 784.48
set wheel_width 236.8
set egress_width 702.83
set egress_height 136.97
set below_signals 141.3
set pair_channel 115.0
set corridor 162.0
set egress_channel 127.6
set east_margin 45.0

# Place one macro, snapped to sites and rows
# Its west edge also lies on a boundary of the global router's gcells, which are 15 sites wide. A gcell that a macro
# edge cuts keeps only a few tracks, and the router left such edges beside macro corners over their capacity.
set gcell_width 7.2
proc place_sram {inst x y orient} {
  global core_x core_y site_width row_height gcell_width
  set x [expr {round(($core_x + $x) / $gcell_width) * $gcell_width}]
  set y [expr {$core_y + round($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-4s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}

# Place the layouts along the south edge, pins north
for {set i 0} {$i < 4} {incr i} {
  place_sram [lindex $layouts $i] [expr {$edge_margin + $i * ($layout_width + $layout_gap)}] $edge_margin MX
}
set north_top [expr {$core_height - $edge_margin}]
set north_y [expr {$north_top - $layout_height}]

# Place heads, links and descriptors along the north edge from the west, pins south
# The square is 430 um narrower than the 3:2 core and 352 um taller, so the scheduler's memories move from the east
# edge to the north edge, and the east edge keeps the egress buffer alone. The wheel's narrow pair stands over the
# signal values, and the descriptors reach towards the scheduler in the centre.
place_sram $heads $edge_margin $north_y R0
place_sram $links [expr {$edge_margin + $wheel_width + $layout_gap}] $north_y R0
set descriptors_x [expr {$edge_margin + 2 * ($wheel_width + $layout_gap)}]
place_sram $descriptors $descriptors_x $north_y R0
set north_low [expr {$core_x + $descriptors_x + $descriptors_width + $halo}]
set north_high [expr {$core_x + $core_width - $edge_margin}]

# Place the signal values up the west edge, each pair facing its channel
# The height left above the top pair is the channel of the north row's heads and links.
set y [expr {$edge_margin + $layout_height + $below_signals}]
place_sram [lindex $signal_values 0] $edge_margin $y MX
set y [expr {$y + $signal_height + $pair_channel}]
place_sram [lindex $signal_values 1] $edge_margin $y R0
set corridor_low [expr {$y + $signal_height}]
set y [expr {$corridor_low + $corridor}]
set corridor_high $y
place_sram [lindex $signal_values 2] $edge_margin $y MX
set y [expr {$y + $signal_height + $pair_channel}]
place_sram [lindex $signal_values 3] $edge_margin $y R0
set north_channel [expr {$north_y - $y - $signal_height}]
puts [format "floorplan: %.1f um between the top signal-value macro and the north row" $north_channel]
if {$north_channel < $pair_channel} {
  error "floorplan: the west stack leaves no channel below the north edge"
}

# Place the egress buffer on the east edge, facing its channel
# The egress pins and logic take the east edge below it. The strip between the macros and the core's east edge
# carries the egress channel's wires down to the pins: at 18 and 25 um it ended up to two tracks over capacity, and
# 45 um gives it about 150 vertical tracks on Metal2 and Metal4.
set egress_x [expr {$core_width - $east_margin - $egress_width}]
set east_free [expr {$north_y - $edge_margin - $layout_height - 2 * $egress_height - $egress_channel}]
set egress_y [expr {$edge_margin + $layout_height + 0.6 * $east_free}]
place_sram [lindex $egress 0] $egress_x $egress_y MX
place_sram [lindex $egress 1] $egress_x [expr {$egress_y + $egress_height + $egress_channel}] R0

# Keep rows out of the halos
# The sides take 15 um, so that no strip of rows narrower than the supply strap pitch is left between
# the layout macros or beside the core edge, where it could reach no strap.
cut_rows -halo_width_x $halo_x -halo_width_y $halo

# Screen the east mouths of the signal-value channels
# With MOUTH_DENSITY set (a percentage), the logic within 80 um east of each channel between stacked signal-value
# macros, and 40 um above and below it, is held to that density. At 120 MHz in release 2.1 the router left the
# vertical gcell edges beside u_value1's corner two tracks over capacity, where repairs had filled the mouth.
if {[info exists ::env(MOUTH_DENSITY)] && $::env(MOUTH_DENSITY) ne ""} {
  set screens 0
  foreach lower {u_value0 u_value1 u_value2} upper {u_value1 u_value2 u_value3} {
    set lower_box [[$block findInst $lower.u_macro] getBBox]
    set upper_box [[$block findInst $upper.u_macro] getBBox]
    set x0 [expr {double([$lower_box xMax]) / $dbu}]
    set y0 [expr {double([$lower_box yMax]) / $dbu - 40}]
    set y1 [expr {double([$upper_box yMin]) / $dbu + 40}]
    create_blockage -region [list $x0 $y0 [expr {$x0 + 80}] $y1] -max_density $::env(MOUTH_DENSITY)
    incr screens
  }
  puts "floorplan: $screens channel mouths held to $::env(MOUTH_DENSITY)% density"
}

# Place the pins by edge
# Updates enter at the west corridor between the signal pairs, egress leaves east below the egress
# buffer, and all other ports use the free part of the north edge.
set update_pins {}
set egress_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match s_upd_* $name]} {
    lappend update_pins $name
  } elseif {[string match m_egr_* $name]} {
    lappend egress_pins $name
  } elseif {![string match scan_in* $name] && ![string match scan_out* $name]} {
    lappend north_pins $name
  }
}
set west_low [expr {$core_y + $corridor_low + $halo}]
set west_high [expr {$core_y + $corridor_high - $halo}]
set east_low [expr {$core_y + $edge_margin}]
set east_high [expr {$core_y + $egress_y - $halo}]
set_io_pin_constraint -pin_names $update_pins -region left:$west_low-$west_high
set_io_pin_constraint -pin_names $egress_pins -region right:$east_low-$east_high
set_io_pin_constraint -pin_names $north_pins -region top:$north_low-$north_high

# Place the scan ports in pairs along the north edge
# scan_in[i] and scan_out[i] stand side by side, and the pairs follow their index from west to east, because scan
# stitching gives chain i the i-th stripe of flops from the west.
set scan_pitch [expr {($north_high - $north_low) / $scan_chain_count}]
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set pair_x [expr {$north_low + ($i + 0.5) * $scan_pitch}]
  place_pin -pin_name "scan_in\[$i\]" -layer Metal4 -location [list [expr {$pair_x - 2.4}] $die_height] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$i\]" -layer Metal4 -location [list [expr {$pair_x + 2.4}] $die_height] -force_to_die_boundary
}

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks
puts "floorplan: [llength $update_pins] pins west, [llength $egress_pins] east, [llength $north_pins] north and [expr {2 * $scan_chain_count}] scan pins north"

# Observe the tied SRAM inputs
observe_tied_pins

# Swap the flops for scan flops ahead of the grid
scan_swap_flops

# Build the power grid
source [file dirname [info script]]/pdn.tcl

# Write the floorplan
write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
report_design_area
puts "floorplan: written to $stage_dir"
