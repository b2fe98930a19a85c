# Scan shift mode

set constraints [file dirname [info script]]

# Run both functional clocks at the 25 MHz test rate
# The grade still sets the bounds on the test clock's crossings.
source [file join $constraints grade.sdc]
set core_period 40.0
set cfg_period 40.0
source [file join $constraints clocks.sdc]

# Select the scan path and bypass the reset synchronizers, as in shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Set drivers and loads, then the tester's budgets
source [file join $constraints ports.sdc]
source /opt/signoff/sdc.tcl
source [file join $constraints scan_ports.sdc]
source [file join $constraints tap.sdc]

# Add the bounds on the test clock's crossings
source [file join $constraints exceptions.sdc]
