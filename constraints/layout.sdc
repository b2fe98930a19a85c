# Synthesis and layout

set constraints [file dirname [info script]]

# Set the functional periods
set core_period 8.333
set cfg_period 16.666
source [file join $constraints clocks.sdc]

# Set drivers and loads, then the budgets
source [file join $constraints ports.sdc]
source /opt/signoff/sdc.tcl
source [file join $constraints interfaces.sdc]
source [file join $constraints tap.sdc]

# Time scan_en and test_mode against clk_core
# Left free, they let synthesis and layout time the shift paths and the test-mode flops at the functional clock, which covers the slower scan modes. Each mode file holds them by case analysis instead.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_arrival -max 4.0 $test_inputs
set_input_delay {*}$core_arrival -min 0.0 $test_inputs

# Add the bounds on asynchronous inputs and crossings
source [file join $constraints async_inputs.sdc]
source [file join $constraints exceptions.sdc]
