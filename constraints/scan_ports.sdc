# Ports in the scan modes

# Give every port half of the 40 ns test period
# The tester drives and strobes all pins with one timing set at 25 MHz, the one that the TAP pins use.
set core_arrival [at_mean_arrival clk_core]
set cfg_arrival [at_mean_arrival clk_cfg]

# Time the scan chains against clk_core
# clk_cfg has the same waveform in these modes, so a chain that starts or ends on its flops is timed alike.
set_input_delay {*}$core_arrival -max 20.0 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 20.0 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out*]

# Time the core ports against clk_core
# In test mode the reset synchronizers are bypassed, so rst_core_n reaches the flops' clears and is timed for recovery and removal.
set core_inputs [get_ports {rst_core_n tick s_upd_tvalid s_upd_tdata* m_egr_tready}]
set core_outputs [get_ports {s_upd_tready m_egr_tvalid m_egr_tdata* m_egr_tkeep* m_egr_tlast m_egr_tdest*}]
set_input_delay {*}$core_arrival -max 20.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 20.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# Time the configuration ports against clk_cfg
set config_inputs [get_ports {rst_cfg_n s_cfg_awvalid s_cfg_awaddr* s_cfg_wvalid s_cfg_wdata* s_cfg_wstrb* s_cfg_bready s_cfg_arvalid s_cfg_araddr* s_cfg_rready}]
set config_outputs [get_ports {s_cfg_awready s_cfg_wready s_cfg_bvalid s_cfg_bresp* s_cfg_arready s_cfg_rvalid s_cfg_rdata* s_cfg_rresp* irq}]
set_input_delay {*}$cfg_arrival -max 20.0 $config_inputs
set_input_delay {*}$cfg_arrival -min 0.0 $config_inputs
set_output_delay {*}$cfg_arrival -max 20.0 $config_outputs
set_output_delay {*}$cfg_arrival -min 0.0 $config_outputs
