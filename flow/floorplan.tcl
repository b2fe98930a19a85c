# Floorplan of rbs_top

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

# Size the core at the planned utilization
# The outline is frozen with the RTL. The core holds the routed layout's standard cells (without fill and decap)
# and the macros at 56%, near 3:2 and on whole sites and rows. The netlist's own estimate adds the scan flops'
# growth and 15% for the clock tree, repairs and the scan enable tree; it is printed beside the frozen area, so
# that a netlist which no longer fits the outline shows.
set utilization 0.56
set aspect 1.5
set routed_cell_area 810821.0
set tree_and_repair 0.15
set expected_cells [expr {($cell_area + $scan_growth) * (1.0 + $tree_and_repair)}]
set core_area [expr {($routed_cell_area + $macro_area) / $utilization}]
set site_width 0.48
set row_height 3.78
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2 (%d flops, scan adds %.0f), expected %.0f um2, routed %.0f um2, macros %.0f um2" \
  $cell_area $flop_count $scan_growth $expected_cells $routed_cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]
if {$expected_cells > 1.05 * $routed_cell_area} {
  puts [format "floorplan: the netlist's estimate is %.0f%% over the routed cell area; size the outline again" \
    [expr {100.0 * ($expected_cells / $routed_cell_area - 1.0)}]]
}

# Make the die
# The north and south margins hold the supply bars, and the core starts on the routing grid of both
# directions, so that rows, tracks and cell pins line up.
set core_x 9.6
set core_y 18.9
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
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
# Channel widths are those of the plan, scaled together where the west stack must fit a lower core.
# A pair of facing macros shares one channel for both read registers and collars.
set edge_margin 20.0
set halo 10.0
set halo_x 15.0
set layout_gap 30.0
set below_signals 130.0
set pair_channel 90.0
set corridor 150.0
set egress_channel 120.0
set signal_height 219.77
set layout_height 191.34
set west_free [expr {$core_height - 2 * $edge_margin - $layout_height - 4 * $signal_height}]
set scale [expr {$west_free / ($below_signals + 2 * $pair_channel + $corridor)}]
puts [format "floorplan: west channels at %.2f of the plan" $scale]
if {$scale < 0.65} {
  error "floorplan: the west stack does not fit a core $core_height um high; rearrange the signal-value pairs"
}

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
set y $edge_margin
for {set i 0} {$i < 4} {incr i} {
  place_sram [lindex $layouts $i] [expr {$edge_margin + $i * (416.64 + $layout_gap)}] $y MX
}

# Place the signal values up the west edge, each pair facing its channel
set y [expr {$edge_margin + $layout_height + $below_signals * $scale}]
place_sram [lindex $signal_values 0] $edge_margin $y MX
set y [expr {$y + $signal_height + $pair_channel * $scale}]
place_sram [lindex $signal_values 1] $edge_margin $y R0
set corridor_low [expr {$y + $signal_height}]
set y [expr {$corridor_low + $corridor * $scale}]
set corridor_high $y
place_sram [lindex $signal_values 2] $edge_margin $y MX
set y [expr {$y + $signal_height + $pair_channel * $scale}]
place_sram [lindex $signal_values 3] $edge_margin $y R0

# Place descriptors in the north-east corner, pins south, and heads and links facing them
set descriptors_x [expr {$core_width - $edge_margin - 784.48}]
set descriptors_y [expr {$core_height - $edge_margin - $layout_height}]
place_sram $descriptors $descriptors_x $descriptors_y R0
set wheel_y [expr {$descriptors_y - $pair_channel * $scale - $layout_height}]
set links_x [expr {$core_width - $edge_margin - 236.8}]
place_sram $links $links_x $wheel_y MX
place_sram $heads [expr {$links_x - $layout_gap - 236.8}] $wheel_y MX

# Place the egress buffer on the east edge, facing its channel
# The space left below it, about three quarters of the east free height, holds the egress pins and logic.
set egress_x [expr {$core_width - $edge_margin - 702.83}]
set east_free [expr {$wheel_y - $edge_margin - $layout_height - 2 * 136.97 - $egress_channel * $scale}]
set egress_y [expr {$edge_margin + $layout_height + 0.73 * $east_free}]
place_sram [lindex $egress 0] $egress_x $egress_y MX
place_sram [lindex $egress 1] $egress_x [expr {$egress_y + 136.97 + $egress_channel * $scale}] R0

# Keep rows out of the halos
# The sides take 15 um, so that no strip of rows narrower than the supply strap pitch is left between
# the layout macros or beside the core edge, where it could reach no strap.
cut_rows -halo_width_x $halo_x -halo_width_y $halo

# Screen the egress buffer's control pins
# With EGRESS_PIN_SCREEN set (a percentage), the logic in front of each egress macro's address, enable and clock pins,
# 120 um wide and 40 um deep into the channel, is held to that density. At 120 MHz in release 1.6 repair buffers and the
# macro's clock buffer crowded those pins, and the router left the vertical gcell edge over them a track over capacity.
if {[info exists ::env(EGRESS_PIN_SCREEN)] && $::env(EGRESS_PIN_SCREEN) ne ""} {
  set lower_box [[lindex $egress 0] getBBox]
  set upper_box [[lindex $egress 1] getBBox]
  set x0 [expr {double([$lower_box xMin]) / $dbu + 300}]
  set lower_y [expr {double([$lower_box yMax]) / $dbu}]
  set upper_y [expr {double([$upper_box yMin]) / $dbu}]
  create_blockage -region [list $x0 $lower_y [expr {$x0 + 120}] [expr {$lower_y + 40}]] -max_density $::env(EGRESS_PIN_SCREEN)
  create_blockage -region [list $x0 [expr {$upper_y - 40}] [expr {$x0 + 120}] $upper_y] -max_density $::env(EGRESS_PIN_SCREEN)
  puts "floorplan: egress control pins screened to $::env(EGRESS_PIN_SCREEN)% density"
}

# Place the pins by edge
# Updates enter at the west corridor between the signal pairs, egress leaves east below the egress
# buffer, and all other ports use the north edge between the west stack and the descriptors.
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
set north_low [expr {$core_x + $edge_margin + 685.49 + $halo}]
set north_high [expr {$core_x + $descriptors_x - $halo}]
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
