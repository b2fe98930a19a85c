# Sign-off settings of rbs_top shared by the release layout and its ECOs

# clk_cfg rises with every second clk_core edge from the same source
related_clocks = [["clk_core", "clk_cfg"]]

# Speed grade by its clk_core frequency in MHz, 120 or 150, as make's GRADE
[vars]
grade = "120"

# The kit's own technology and cell views, which the layout is built from
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { GRADE = "$grade" }

# Macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Port budgets in the scan modes
# The tester drives and strobes every pin with one timing set at 25 MHz, the TAP's, so each port keeps half of the 40 ns period.
[[timing.port]]
name = ["scan_in*", "scan_out*", "s_upd_*", "m_egr_*", "s_cfg_*", "irq", "rst_core_n", "rst_cfg_n", "tick"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan ports in operation
# They carry nothing then, but 48% of the core period keeps the chain ends near their pins (4.0 ns at 120 MHz,
# 3.2 ns at 150 MHz).
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_pct = [0.0, 48.0]
output_pct = [0.0, 48.0]

# Drivers and loads
# A buf_4 of the neighbouring block drives each input, clocks too, and each output drives about 100 um of wire into a buf_4.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "trst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted and released through a three-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "trst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "test mode bypasses the reset synchronizers, so the tester times the core and configuration resets against the test clocks and holds the TAP in reset"

# Tick
[[crossing]]
scheme = "synchroniser"
from = ["tick"]
modes = ["func", "mbist"]
reason = "the tick is an outside pin, taken in by a two-flop synchronizer in the scheduler"

# MBIST start and mask, from tck into clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start"]
reason = "the start level passes a two-flop synchronizer in the MBIST controller"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_mask"]
reason = "the mask is held while start is 1 and is taken at the synchronized rising edge of start"

# MBIST status, from clk_core into tck
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy", "u_mbist.done"]
reason = "busy and done pass a two-flop synchronizer in the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.cycles", "u_collar_*.fail", "u_collar_*.fail_addr"]
reason = "the results are stable while done is set, and the TAP captures them only while the synchronized done is 1"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit where a chain passes between the clk_core and clk_cfg trees"

# Ignored input bits
[[allow]]
what = "unread_input"
names = ["s_cfg_awaddr[0]", "s_cfg_awaddr[1]", "s_cfg_araddr[0]", "s_cfg_araddr[1]", "s_upd_tdata[43]", "s_upd_tdata[44]", "s_upd_tdata[45]", "s_upd_tdata[46]", "s_upd_tdata[47]", "s_upd_tdata[57]", "s_upd_tdata[58]", "s_upd_tdata[59]", "s_upd_tdata[60]", "s_upd_tdata[61]", "s_upd_tdata[62]"]
reason = "configuration addresses are word addresses with bits 1:0 ignored, and an update beat ignores bits 47:43 and 62:57"

# Power
[power]
workload = "test=workload"
