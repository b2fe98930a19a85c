# Access error fix wiring, 120 MHz grade

# Events bit 2
# The next state is the error term, which loads the answer's response (_19320_ low and _19316_ low), or the old
# bit that a write of EVENTS with wdata_q[2] set does not clear (_20079_ is the write's enable).
connect spare_28_a21oi_0 A1 _20079_
connect spare_28_a21oi_0 A2 {u_bridge.wdata_q\[2\]}
connect spare_28_a21oi_0 B1 access_error_events_n
connect spare_28_a21oi_0 Y access_error_kept
connect spare_28_inv_0 A access_error_kept
connect spare_28_inv_0 Y access_error_kept_n
connect spare_28_o21ai_0 A1 _19320_
connect spare_28_o21ai_0 A2 _19316_
connect spare_28_o21ai_0 B1 access_error_kept_n
connect spare_28_o21ai_0 Y access_error_events_next
connect spare_28_sdfrbp_0 D access_error_events_next
connect spare_28_sdfrbp_0 Q {u_bridge.events\[2\]}
connect spare_28_sdfrbp_0 Q_N access_error_events_n
connect spare_28_sdfrbp_0 CLK clknet_leaf_129_clk_core
connect spare_28_sdfrbp_0 RESET_B net13250
connect spare_28_sdfrbp_0 SCE net14586
splice spare_28_sdfrbp_0 {u_scheduler.job_entries\[23\]$_DFFE_PP0P_} {u_packer.next_job\[41\]$_DFFE_PP_}

# Interrupt enable bit 2
# _20084_ is the write enable of IRQ_ENABLE.
connect spare_39_mux2_0 A0 {u_bridge.irq_enable\[2\]}
connect spare_39_mux2_0 A1 {u_bridge.wdata_q\[2\]}
connect spare_39_mux2_0 S _20084_
connect spare_39_mux2_0 X access_error_enable_next
connect spare_39_sdfrbp_0 D access_error_enable_next
connect spare_39_sdfrbp_0 Q {u_bridge.irq_enable\[2\]}
connect spare_39_sdfrbp_0 Q_N access_error_enable_n
connect spare_39_sdfrbp_0 CLK clknet_leaf_376_clk_core
connect spare_39_sdfrbp_0 RESET_B net13077
connect spare_39_sdfrbp_0 SCE net14607
splice spare_39_sdfrbp_0 {u_bridge.addr_q\[3\]$_DFFE_PP_} {u_bridge.irq_pending$_DFF_PP0_}

# Interrupt
# _24423_ is low while bit 0 or bit 1 is pending and enabled. Its inverter _48123_ keeps its input and loses its load.
connect spare_39_nor2_0 A access_error_events_n
connect spare_39_nor2_0 B access_error_enable_n
connect spare_39_nor2_0 Y access_error_pending
connect spare_39_inv_0 A access_error_pending
connect spare_39_inv_0 Y access_error_pending_n
connect spare_39_a21oi_0 A1 _24423_
connect spare_39_a21oi_0 A2 access_error_pending_n
connect spare_39_a21oi_0 Y access_error_irq_next
connect {u_bridge.irq_pending$_DFF_PP0_} D access_error_irq_next

# Read data bit 2
# The term is set in the check state for EVENTS (word 3) or IRQ_ENABLE (word 4), the words whose address bits 0 and
# 1 are equal and differ from bit 2. _19763_ is low while the old bit 2 is loaded, and its inverter _43463_ keeps
# its input and loses its load.
connect spare_28_mux2_0 A0 {u_bridge.irq_enable\[2\]}
connect spare_28_mux2_0 A1 {u_bridge.events\[2\]}
connect spare_28_mux2_0 S net2826
connect spare_28_mux2_0 X access_error_read_bit
connect spare_28_xor2_0 A net2824
connect spare_28_xor2_0 B {u_bridge.addr_q\[2\]}
connect spare_28_xor2_0 X access_error_word_odd
connect spare_28_nand2_0 A access_error_read_bit
connect spare_28_nand2_0 B access_error_word_odd
connect spare_28_nand2_0 Y access_error_read_n
connect spare_39_xor2_0 A net2825
connect spare_39_xor2_0 B net2827
connect spare_39_xor2_0 X access_error_word_even
connect spare_39_nand2_0 A access_error_word_even
connect spare_39_nand2_0 B _01588_
connect spare_39_nand2_0 Y access_error_check_n
connect spare_39_o21ai_0 A1 access_error_read_n
connect spare_39_o21ai_0 A2 access_error_check_n
connect spare_39_o21ai_0 B1 _19763_
connect spare_39_o21ai_0 Y access_error_read_next
connect {u_bridge.ans_rdata\[2\]$_DFFE_PP_} D access_error_read_next

# IDCODE version bit 28
# _21750_ is the capture of IDCODE (CAPTURE_DR with IR 0001), which now loads 1.
connect spare_13_mux2_0 A0 _21797_
connect spare_13_mux2_0 A1 spare_13_high_0
connect spare_13_mux2_0 S _21750_
connect spare_13_mux2_0 X access_error_idcode_next
connect {u_tap.dr_shift\[28\]$_DFFE_PP0P_} D access_error_idcode_next
