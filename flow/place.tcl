# Placement of rbs_top

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
set stage_dir $::env(STAGE_DIR)

# Read the floorplan
read_db $::env(INPUT_DB)
set_wire_values
read_sdc $::env(SDC)

# Place the cells a first time
# The density aim keeps the logic near its macros' channels; the free area is about three times the cells.
set density 0.60
global_placement -timing_driven -density $density
puts "place: first global placement done"

# Stitch the scan chains by location
# The lockup latches start on their launching flops and are legalized with the rest. A second global
# placement is left out, because one without timing weights undoes what the first gained.
scan_stitch_chains $stage_dir/scan_chains.rpt
global_connect

# Buffer long and heavy nets
# The scan enable port is held at 0 by case analysis in the functional mode, so it is buffered only
# when ports under case analysis are included.
estimate_parasitics -placement
repair_design -case_ports
global_connect

# Legalize
detailed_placement
check_placement
puts "place: legal"

# Time the placed design at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_design_area

# Write the placed design
write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog $stage_dir/place.v
puts "place: written to $stage_dir"
