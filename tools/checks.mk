# Own checks run by the simulator

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS = $(foreach kind,1P_512x32 1P_512x64 1P_512x16 2P_512x32 2P_256x32,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_$(kind)_c2_bm_bist.v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
RTL_FILES = rtl/rbs_pkg.sv $(filter-out rtl/rbs_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Four-state run: no control output unknown after reset
xprop:
	@echo "xprop: four-state run of rbs_top from an unknown start"
	$(POPPY) sim -DFUNCTIONAL $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) tests/xprop/rbs_xprop_tb.sv --top rbs_xprop_tb

.PHONY: xprop

# Scan shift through every chain of the stitched netlist
SCAN_NETLIST ?= $(OUT)/place/place.v
SCAN_CHAINS ?= $(OUT)/place/scan_chains.rpt
CHECK_THREADS ?= 4

scan:
	@echo "scan: shift through every chain of $(SCAN_NETLIST)"
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do test -s $$file || { echo "scan: $$file is missing"; exit 1; }; done
	timeout 1800 $(POPPY) sim --threads $(CHECK_THREADS) -nospecify --timescale 1ns/1ps $(SCAN_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) tests/scan/rbs_scan_tb.sv \
	  --top rbs_scan_tb +chains=$(SCAN_CHAINS)

.PHONY: scan

# MBIST through the TAP on the routed or placed netlist, results as a hand-off view
MBIST_NETLIST ?= $(OUT)/place/place.v
MBIST_RESULTS ?= $(OUT)/views/mbist_results.txt

mbist:
	@echo "mbist: March C- on every macro of $(MBIST_NETLIST)"
	@test -s $(MBIST_NETLIST) || { echo "mbist: $(MBIST_NETLIST) is missing"; exit 1; }
	@mkdir -p $(dir $(MBIST_RESULTS))
	rm -f $(MBIST_RESULTS)
	timeout 1800 $(POPPY) sim --threads $(CHECK_THREADS) -DFUNCTIONAL -nospecify --timescale 1ns/1ps $(MBIST_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) \
	  tests/mbist/rbs_mbist_tb.sv --top rbs_mbist_tb +results=$(MBIST_RESULTS) +netlist=$(MBIST_NETLIST)

.PHONY: mbist

# Clock report and utilization of the final layout, one scene for each corner
CLOCK_DEF ?= $(OUT)/final/$(TOP).def
CLOCK_REPORT ?= $(OUT)/checks/clock_report.txt
CLOCK_PARASITICS ?=
EXTRACTION_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
WIRE_VALUES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

clock-report:
	@echo "clock: clock report of $(CLOCK_DEF)"
	@test -s $(CLOCK_DEF) || { echo "clock: $(CLOCK_DEF) is missing"; exit 1; }
	@mkdir -p $(dir $(CLOCK_REPORT))
	rm -f $(CLOCK_REPORT)
	INPUT_DEF=$(CLOCK_DEF) SDC=$(SDC_FUNC) REPORT=$(CLOCK_REPORT) PARASITICS=$(CLOCK_PARASITICS) \
	  EXTRACTION_RULES=$(EXTRACTION_RULES) WIRE_VALUES=$(WIRE_VALUES) \
	  timeout 1800 $(LAYOUT) -threads $(CHECK_THREADS) scripts/clock_report.tcl

.PHONY: clock-report

# TopMetal2 spacing beside wide lines in the final GDS
TOPMETAL2_GDS ?= $(OUT)/final/$(TOP).gds
KLAYOUT_PYTHON ?= python3

topmetal2:
	@echo "topmetal2: spacing of wide TopMetal2 lines in $(TOPMETAL2_GDS)"
	@test -s $(TOPMETAL2_GDS) || { echo "topmetal2: $(TOPMETAL2_GDS) is missing"; exit 1; }
	timeout 1800 $(KLAYOUT_PYTHON) scripts/topmetal2_spacing.py $(TOPMETAL2_GDS) $(TOP)

.PHONY: topmetal2

# Scan capture of stuck-at faults on the functional SRAM inputs, against the fault-free netlist
CAPTURE_NETLIST ?= $(OUT)/place/place.v
CAPTURE_CHAINS ?= $(OUT)/place/scan_chains.rpt
CAPTURE_DIR ?= $(OUT)/checks/scan_capture
CAPTURE_PATTERNS ?= 8

scan-capture:
	@echo "scan-capture: SRAM input faults in $(CAPTURE_NETLIST)"
	@for file in $(CAPTURE_NETLIST) $(CAPTURE_CHAINS); do test -s $$file || { echo "scan-capture: $$file is missing"; exit 1; }; done
	timeout 1800 python3 tests/scan/capture_faults.py $(CAPTURE_NETLIST) $(CAPTURE_CHAINS) $(CAPTURE_DIR) \
	  $(foreach file,$(CELL_MODELS) $(SRAM_MODELS),--library $(file)) --patterns $(CAPTURE_PATTERNS) --jobs $(CHECK_THREADS) \
	  -- $(POPPY) sim --threads 1 -nospecify --timescale 1ns/1ps $(SRAM_MODELS) $(CELL_MODELS) tests/scan/rbs_capture_tb.sv --top rbs_capture_tb

.PHONY: scan-capture
