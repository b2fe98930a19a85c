# Test access port

# Time tms, tdi and tdo against tck
# tdo is launched on the rising edge, so its budget counts to the next rising edge. The chip's output stage retimes it.
set tck_arrival [at_mean_arrival tck]
set_input_delay {*}$tck_arrival -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$tck_arrival -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_arrival -max 20.0 [get_ports tdo]
set_output_delay {*}$tck_arrival -min 0.0 [get_ports tdo]
