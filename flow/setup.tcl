# Libraries and wire values

set design_top rbs_top
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

set_thread_count $::env(THREADS)

# Read the physical views, for stages that start from a netlist or DEF
proc read_physical_views {} {
  global kit sram_masters
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}

# Read the corners, the slow one alone unless a stage names more
# The SRAMs' fast view is characterized at -55 C and the cells' at -40 C; both stand for the fast corner. With
# several corners, the first one times the design until define_mode_scenes gives each mode and corner a scene.
if {![info exists corners]} {
  set corners slow
}
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typical {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corner_libraries [dict create]
foreach corner $corners {
  lassign [dict get $corner_views $corner] cell_view macro_view
  dict lappend corner_libraries $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
  foreach master $sram_masters {
    dict lappend corner_libraries $corner $kit/sg13g2_sram/lib/${master}_$macro_view.lib
  }
  foreach library [dict get $corner_libraries $corner] {
    read_liberty $library
  }
}

# Set wire values and cell choices on a linked design
# Resistance is the sheet resistance over the least width, with 20 ohm a cut. Capacitance is that of a
# wire between neighbours two tracks away in the kit's nominal extraction rules, which is about twice
# what the technology LEF's plate and edge values give.
proc set_wire_values {} {
  set_layer_rc -layer Metal1 -resistance 8.4e-4 -capacitance 1.7e-4
  set_layer_rc -layer Metal2 -resistance 5.2e-4 -capacitance 2.1e-4
  set_layer_rc -layer Metal3 -resistance 5.2e-4 -capacitance 2.0e-4
  set_layer_rc -layer Metal4 -resistance 5.2e-4 -capacitance 2.4e-4
  set_layer_rc -layer Metal5 -resistance 5.2e-4 -capacitance 2.5e-4
  foreach cut {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $cut -resistance 2.0e-2
  }
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}

  # Bar cells that only the flow places on purpose
  set_dont_use {
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_*
    sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_dlh* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
  }
}

# Count the spare flip-flops on clock nets against the count that the island stage recorded
# A spare flip-flop with its output open is not kept from optimization, so each stage checks that none was lost.
# A design without the record has no clocked spares, and nothing is counted.
proc check_spare_flops {stage} {
  set block [ord::get_db_block]
  set record [odb::dbIntProperty_find $block spare_flops]
  if {$record eq "NULL" || $record eq ""} {
    return
  }
  set expected [$record getValue]
  set clocked 0
  set flops 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_sdfrbp_\d+$} [$inst getName]]} {
      continue
    }
    incr flops
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && ![string match spare_* [$net getName]]} {
      incr clocked
    }
  }
  puts "spares: $clocked of $flops spare flip-flops on clock nets after $stage, $expected recorded"
  if {$clocked != $expected} {
    error "spares: $clocked spare flip-flops on clock nets after $stage, not $expected"
  }
}
