# Functional interfaces

# Time the update stream against clk_core
set core_arrival [at_mean_arrival clk_core]
set update_inputs [get_ports {s_upd_tvalid s_upd_tdata*}]
set_input_delay {*}$core_arrival -max 3.75 $update_inputs
set_input_delay {*}$core_arrival -min 0.0 $update_inputs
set_output_delay {*}$core_arrival -max 3.75 [get_ports s_upd_tready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports s_upd_tready]

# Time the egress stream against clk_core
set egress_outputs [get_ports {m_egr_tvalid m_egr_tdata* m_egr_tkeep* m_egr_tlast m_egr_tdest*}]
set_input_delay {*}$core_arrival -max 4.2 [get_ports m_egr_tready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports m_egr_tready]
set_output_delay {*}$core_arrival -max 4.2 $egress_outputs
set_output_delay {*}$core_arrival -min 0.0 $egress_outputs

# Time the configuration port and its interrupt against clk_cfg
set cfg_arrival [at_mean_arrival clk_cfg]
set config_inputs [get_ports {s_cfg_awvalid s_cfg_awaddr* s_cfg_wvalid s_cfg_wdata* s_cfg_wstrb* s_cfg_bready s_cfg_arvalid s_cfg_araddr* s_cfg_rready}]
set config_outputs [get_ports {s_cfg_awready s_cfg_wready s_cfg_bvalid s_cfg_bresp* s_cfg_arready s_cfg_rvalid s_cfg_rdata* s_cfg_rresp* irq}]
set_input_delay {*}$cfg_arrival -max 6.7 $config_inputs
set_input_delay {*}$cfg_arrival -min 0.0 $config_inputs
set_output_delay {*}$cfg_arrival -max 6.7 $config_outputs
set_output_delay {*}$cfg_arrival -min 0.0 $config_outputs

# Time the scan ports against clk_core
# They carry nothing in operation, but half a core period still keeps the chain ends near their pins.
set_input_delay {*}$core_arrival -max $half_period_bound [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max $half_period_bound [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out*]
