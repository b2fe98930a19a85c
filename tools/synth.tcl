# Synthesis of rbs_top

set top rbs_top
set out_dir $env(SYNTH_DIR)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

set_thread_count $env(THREADS)
puts "synth: $top with $env(THREADS) threads into $out_dir"

# Read the technology, so that wires come from the layers and not from a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Read the slow corner, cells first because the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Bar cells that layout adds or that the design must not get
# Scan flops, lockup latches and delay cells come from layout. The double-drive flops have no scan twin
# of the same drive, and the tristate, probe and isolation cells serve other designs.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dfrbp_2
  sg13g2_dfrbpq_2
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dlygate*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
}

# Read the RTL in the order of the list
set rtl_files [split [string trim $env(RTL_FILES)]]
foreach include [split [string trim $env(RTL_INCLUDES)]] {
  read_rtl -include $include
}
read_rtl -top $top {*}$rtl_files
puts "synth: [llength $rtl_files] RTL files"

# Keep every register under its RTL name and polarity
# The sign-off comparison pairs registers by name, and the scan chains are built on them.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Read the functional constraints
read_sdc -read_dir /opt/signoff $env(SDC)

# Keep the instantiated clock gates, also those whose enable is constant
set clock_gates [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Build the netlist and the stages that guide the equivalence check
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# Write the reports
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# Count cells by kind
set count [dict create total 0 logic 0 buffer 0 inverter 0 tie 0 register 0 clock_gate 0 macro 0]
set area [dict create total 0.0 macro 0.0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  dict incr count total
  if {[lsearch -exact $macros $ref] >= 0} {
    set kind macro
    dict set area macro [expr {[dict get $area macro] + $cell_area}]
  } elseif {[string match sg13g2_tie* $ref]} {
    set kind tie
  } elseif {[string match sg13g2_buf_* $ref]} {
    set kind buffer
  } elseif {[string match sg13g2_inv_* $ref]} {
    set kind inverter
  } elseif {[string match sg13g2_dfrbp* $ref]} {
    set kind register
  } elseif {$ref eq "sg13g2_slgcp_1"} {
    set kind clock_gate
  } else {
    set kind logic
  }
  dict incr count $kind
  dict set area total [expr {[dict get $area total] + $cell_area}]
}
set cells_out [open $out_dir/cells.rpt w]
puts $cells_out "kind\tcells"
dict for {kind number} $count {
  puts $cells_out "$kind\t$number"
}
set logic_without_buffers [expr {[dict get $count total] - [dict get $count buffer] - [dict get $count tie] - [dict get $count macro]}]
puts $cells_out "cells_without_buffers_ties_macros\t$logic_without_buffers"
puts $cells_out "cell_area_um2\t[format %.1f [expr {[dict get $area total] - [dict get $area macro]}]]"
puts $cells_out "macro_area_um2\t[format %.1f [dict get $area macro]]"
close $cells_out
puts "synth: [dict get $count total] cells, $logic_without_buffers without buffers, ties and macros"
