# Asynchronous inputs

# Tie the resets and the tick to the clocks of their synchronizers
# The maximum delay below replaces their setup check, but a clock at the pin keeps the first stages among the constrained endpoints.
set_input_delay -clock clk_core 0.0 [get_ports {rst_core_n tick}]
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]

# Bound the core and configuration resets and the tick to their synchronizers
# Each enters through flops of its own clock, so only the wire from the pin needs a limit. Half a core period keeps it short.
set_max_delay -ignore_clock_latency $half_period_bound -from [get_ports {rst_core_n rst_cfg_n tick}]

# Skip hold on the same inputs, whose early change the synchronizers absorb
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n tick}]
