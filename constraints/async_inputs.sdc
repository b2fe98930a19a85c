# Asynchronous inputs

# Bound the core and configuration resets and the tick to their synchronizers
# Each enters through flops of its own clock, so only the wire from the pin needs a limit. Half a core period keeps it short.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_core_n rst_cfg_n tick}]

# Skip hold on the same inputs, whose timing the synchronizers absorb
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n tick}]
