# Test clock crossings

# Tie trst_n to tck, so that the TAP's reset synchronizer counts as constrained
set_input_delay -clock tck 0.0 [get_ports trst_n]

# Bound trst_n to the TAP's reset synchronizer
# In test mode it bypasses the synchronizer and reaches the TAP flops, which are off the chains and held in reset during scan.
set_max_delay -ignore_clock_latency $half_period_bound -from [get_ports trst_n]

# Skip hold on trst_n, whose early change the synchronizer absorbs
set_false_path -hold -from [get_ports trst_n]

# Bound the MBIST start and mask from tck into clk_core
# Start passes a two-flop synchronizer and the mask is held while start is set, so a bound within one core period keeps every bit ahead of the synchronized start.
set_max_delay -ignore_clock_latency $core_period_bound -from [get_clocks tck] -to [get_clocks clk_core]

# Bound the MBIST done flag and results from clk_core into tck
# Done passes a two-flop synchronizer and the results are stable while it is set, so they settle long before a tck capture that done qualifies.
set_max_delay -ignore_clock_latency $core_period_bound -from [get_clocks clk_core] -to [get_clocks tck]

# Skip hold between tck and clk_core, which share no phase
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
