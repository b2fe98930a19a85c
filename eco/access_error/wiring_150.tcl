# Access error fix wiring, 150 MHz grade

# Clocks of the spare flip-flops
# No island near the bridge has an ungated clk_core leaf with a free load. Island 28's buf_8 starts a leaf from the
# level 7 net clknet_7_31, and island 39's buf_8 a second stage from that leaf, so that each spare flip-flop is
# clocked no earlier than the flip-flop whose scan input it drives.
connect spare_28_buf_0 A clknet_7_31__f_clk_core
connect spare_28_buf_0 X access_error_clock_28
connect spare_39_buf_0 A access_error_clock_28
connect spare_39_buf_0 X access_error_clock_39

# Events bit 2
# The error term is the answer response's next value where its load enable is set (_19290_ and _19277_), and
# _20004_ is the enable of a write of EVENTS.
connect spare_28_a21oi_0 A1 _20004_
connect spare_28_a21oi_0 A2 {u_bridge.wdata_q\[2\]}
connect spare_28_a21oi_0 B1 access_error_events_n
connect spare_28_a21oi_0 Y access_error_kept
connect spare_28_inv_0 A access_error_kept
connect spare_28_inv_0 Y access_error_kept_n
connect spare_28_nand2_0 A _19290_
connect spare_28_nand2_0 B _19277_
connect spare_28_nand2_0 Y access_error_answer_n
connect spare_28_o21ai_0 A1 access_error_kept_n
connect spare_28_o21ai_0 B1 access_error_answer_n
connect spare_28_o21ai_0 Y access_error_events_next
connect spare_28_sdfrbp_0 D access_error_events_next
connect spare_28_sdfrbp_0 Q {u_bridge.events\[2\]}
connect spare_28_sdfrbp_0 Q_N access_error_events_n
connect spare_28_sdfrbp_0 CLK access_error_clock_28
connect spare_28_sdfrbp_0 RESET_B net13566
connect spare_28_sdfrbp_0 SCE net12199
splice spare_28_sdfrbp_0 {u_scheduler.job_entries\[111\]$_DFFE_PP0P_} {u_scheduler.job_entries\[112\]$_DFFE_PP0P_}

# Interrupt enable bit 2
# _20009_ is the write enable of IRQ_ENABLE.
connect spare_39_mux2_0 A0 {u_bridge.irq_enable\[2\]}
connect spare_39_mux2_0 A1 {u_bridge.wdata_q\[2\]}
connect spare_39_mux2_0 S _20009_
connect spare_39_mux2_0 X access_error_enable_next
connect spare_39_sdfrbp_0 D access_error_enable_next
connect spare_39_sdfrbp_0 Q {u_bridge.irq_enable\[2\]}
connect spare_39_sdfrbp_0 Q_N access_error_enable_n
connect spare_39_sdfrbp_0 CLK access_error_clock_39
connect spare_39_sdfrbp_0 RESET_B net12778
connect spare_39_sdfrbp_0 SCE net12649
splice spare_39_sdfrbp_0 {u_scheduler.u_tick_sync.q$_DFF_PP0_} {u_bridge.irq_pending$_DFF_PP0_}

# Interrupt
# _24334_ is low while bit 0 or bit 1 is pending and enabled. Its inverter _47942_ keeps its input and loses its load.
connect spare_39_nor2_0 A access_error_events_n
connect spare_39_nor2_0 B access_error_enable_n
connect spare_39_nor2_0 Y access_error_pending
connect spare_39_inv_0 A access_error_pending
connect spare_39_inv_0 Y access_error_pending_n
connect spare_39_a21oi_0 A1 _24334_
connect spare_39_a21oi_0 A2 access_error_pending_n
connect spare_39_a21oi_0 Y access_error_irq_next
connect {u_bridge.irq_pending$_DFF_PP0_} D access_error_irq_next

# Read data bit 2
# The term is set in the check state for EVENTS (word 3) or IRQ_ENABLE (word 4), the words whose address bits 0 and
# 1 are equal and differ from bit 2. _17569_ is low in the check state. _19702_ is low while the old bit 2 is
# loaded, and its inverter _43310_ keeps its input and loses its load.
connect spare_28_mux2_0 A0 {u_bridge.irq_enable\[2\]}
connect spare_28_mux2_0 A1 {u_bridge.events\[2\]}
connect spare_28_mux2_0 S {u_bridge.addr_q\[1\]}
connect spare_28_mux2_0 X access_error_read_bit
connect spare_28_xor2_0 A net2737
connect spare_28_xor2_0 B net2746
connect spare_28_xor2_0 X access_error_word_odd_n
connect spare_39_xor2_0 A _01159_
connect spare_39_xor2_0 B net2741
connect spare_39_xor2_0 X access_error_word_even_n
connect spare_28_nor2_0 A access_error_word_odd_n
connect spare_28_nor2_0 B access_error_word_even_n
connect spare_28_nor2_0 Y access_error_word
connect spare_39_nand2_0 A access_error_read_bit
connect spare_39_nand2_0 B access_error_word
connect spare_39_nand2_0 Y access_error_read_n
connect spare_39_o21ai_0 A1 access_error_read_n
connect spare_39_o21ai_0 A2 _17569_
connect spare_39_o21ai_0 B1 _19702_
connect spare_39_o21ai_0 Y access_error_read_next
connect {u_bridge.ans_rdata\[2\]$_DFFE_PP_} D access_error_read_next

# IDCODE version bit 28
# _21706_ is the capture of IDCODE (CAPTURE_DR with IR 0001), which now loads 1.
connect spare_13_mux2_0 A0 _21747_
connect spare_13_mux2_0 A1 spare_13_high_0
connect spare_13_mux2_0 S _21706_
connect spare_13_mux2_0 X access_error_idcode_next
connect {u_tap.dr_shift\[28\]$_DFFE_PP0P_} D access_error_idcode_next
