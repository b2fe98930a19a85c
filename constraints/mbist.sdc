# Memory test mode

set constraints [file dirname [info script]]

# Set the functional periods of the speed grade
source [file join $constraints grade.sdc]
set core_period $func_core_period
set cfg_period $func_cfg_period
source [file join $constraints clocks.sdc]

# Hold scan and test mode off, as in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Hand every macro to its BIST port, so that the collars' paths are the ones timed
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_BIST_EN"]

# Set drivers and loads, then the budgets
source [file join $constraints ports.sdc]
source /opt/signoff/sdc.tcl
source [file join $constraints interfaces.sdc]
source [file join $constraints tap.sdc]

# Add the bounds on asynchronous inputs and crossings
source [file join $constraints async_inputs.sdc]
source [file join $constraints exceptions.sdc]
