# Own checks run by the simulator

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS = $(foreach kind,1P_512x32 1P_512x64 1P_512x16 2P_512x32 2P_256x32,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_$(kind)_c2_bm_bist.v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
# RTL_DIR names the sources that the simulations read, rtl/ or a changed copy of it
RTL_DIR ?= rtl
TB_DIR ?= tb
MODEL_DIR ?= model
RTL_FILES = $(RTL_DIR)/rbs_pkg.sv $(filter-out $(RTL_DIR)/rbs_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# Four-state run: no control output unknown after reset
xprop:
	@echo "xprop: four-state run of rbs_top from an unknown start"
	$(POPPY) sim -DFUNCTIONAL $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) tests/xprop/rbs_xprop_tb.sv --top rbs_xprop_tb \
	  +period_ns=$(CORE_PERIOD)

.PHONY: xprop

# Directed probe of the stated timing figures of releases 1.6 and 2.2; earlier releases fail its partial-write figures
figures:
	@echo "figures: timing figures of $(RTL_DIR), clk_core $(CORE_PERIOD) ns"
	@mkdir -p $(BUILD)
	timeout 1800 $(POPPY) sim --threads $(CHECK_THREADS) -DFUNCTIONAL $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) \
	  tests/figures/rbs_figures_tb.sv --top rbs_figures_tb +period_ns=$(CORE_PERIOD) 2>&1 | tee $(BUILD)/figures.log
	@grep -q '^figures: PASS$$' $(BUILD)/figures.log || { echo "figures: FAIL"; exit 1; }

.PHONY: figures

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

# MBIST through the TAP on the routed or placed netlist, fault-free and with a planted fault, results as a hand-off view
# The planted run holds one bit of one word of one macro's model after every clock and must find that macro alone
# failing, at that address (MBIST_EXPECT can name another to see the run fail). On the final netlist the fault-free
# run is repeated with the delays of each EDGE:FILE in MBIST_SDF, and a timing check violation fails it once the resets
# are released. While a reset is asserted, the flops that it clears change their outputs at any time in the cycle, so the
# checks of their loads, which that reset clears as well, are counted apart and do not fail the run.
MBIST_NETLIST ?= $(OUT)/place/place.v
MBIST_RESULTS ?= $(VIEWS_DIR)/mbist_results.txt
MBIST_PLANT ?= +plant_macro=9 +plant_address=300 +plant_bit=5
MBIST_EXPECT ?=
MBIST_SDF ?= $(if $(filter $(FINAL_DIR)/$(TOP).v,$(MBIST_NETLIST)),max:$(VIEWS_DIR)/rbs_top_mbist_slow.sdf min:$(VIEWS_DIR)/rbs_top_mbist_fast.sdf)
# The IDCODE that the netlist must give, which the Makefile sets for the selected release and grade
MBIST_IDCODE ?=
MBIST_RUN = timeout 1800 $(POPPY) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps $(MBIST_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) \
  tests/mbist/rbs_mbist_tb.sv --top rbs_mbist_tb +netlist=$(MBIST_NETLIST) +period_ns=$(CORE_PERIOD) +idcode=$(MBIST_IDCODE)

mbist:
	@echo "mbist: March C- on every macro of $(MBIST_NETLIST)"
	@test -s $(MBIST_NETLIST) || { echo "mbist: $(MBIST_NETLIST) is missing"; exit 1; }
	@mkdir -p $(dir $(MBIST_RESULTS))
	rm -f $(MBIST_RESULTS) $(MBIST_RESULTS).*
	$(MBIST_RUN) -DFUNCTIONAL -nospecify +results=$(MBIST_RESULTS).run0
	@echo "mbist: planted fault $(MBIST_PLANT) $(MBIST_EXPECT)"
	$(MBIST_RUN) -DFUNCTIONAL -nospecify +results=$(MBIST_RESULTS).run9 $(MBIST_PLANT) $(MBIST_EXPECT)
	run=1; for delays in $(MBIST_SDF); do \
	  edge=$${delays%%:*}; file=$${delays#*:}; corner=$$(basename $$file .sdf); corner=$${corner##*_}; \
	  echo "mbist: $$corner delays ($$edge) from $$file"; \
	  test -s $$file || { echo "mbist: $$file is missing"; exit 1; }; \
	  status=0; \
	  $(MBIST_RUN) -sdf $$edge:rbs_mbist_tb.dut=$$file -tchk_report $(MBIST_RESULTS).violations$$run \
	    +results=$(MBIST_RESULTS).run$$run "+delays=SDF, $$corner corner ($$edge), $$file" 2>&1 | tee $(MBIST_RESULTS).log || status=1; \
	  test -s $(MBIST_RESULTS).violations$$run || { echo "mbist: no timing check report"; exit 1; }; \
	  released=$$(sed -n 's/^mbist: resets released at \([0-9]*\) ns$$/\1/p' $(MBIST_RESULTS).log); \
	  test -n "$$released" || { echo "mbist: no reset release found"; exit 1; }; \
	  violations=$$(awk -v from=$$((released * 1000)) 'NR > 1 && $$1 >= from' $(MBIST_RESULTS).violations$$run | wc -l); \
	  in_reset=$$(awk -v from=$$((released * 1000)) 'NR > 1 && $$1 < from' $(MBIST_RESULTS).violations$$run | wc -l); \
	  annotated=$$(sed -n 's/.*coverage: \([0-9]*\) of \([0-9]*\) .*/\1 of \2 instances fully annotated/p' $(MBIST_RESULTS).log | head -1); \
	  test -n "$$annotated" || { echo "mbist: no annotation found"; exit 1; }; \
	  echo "mbist: $$violations timing check violations after the resets were released, $$in_reset while they were asserted"; \
	  test $$status -eq 0 -a $$violations -eq 0 || { echo "mbist: the run with $$corner delays failed"; exit 1; }; \
	  echo "Annotation: $$annotated" >> $(MBIST_RESULTS).run$$run; \
	  echo "Timing check violations: $$violations after the resets were released at $$released ns," \
	    "$$in_reset while they were asserted" >> $(MBIST_RESULTS).run$$run; \
	  run=$$((run + 1)); \
	done
	{ echo "MBIST results of rbs_top"; \
	  echo "Written by make mbist (tests/mbist/rbs_mbist_tb.sv) from runs of the simulator on the netlist below."; \
	  for part in $(MBIST_RESULTS).run*; do echo; cat $$part; done; } > $(MBIST_RESULTS).next
	rm -f $(MBIST_RESULTS).run* $(MBIST_RESULTS).violations* $(MBIST_RESULTS).log
	mv $(MBIST_RESULTS).next $(MBIST_RESULTS)
	@echo "mbist: results written to $(MBIST_RESULTS)"

.PHONY: mbist

# Scan shift of the routed netlist without delays and with those of each EDGE:FILE in SCAN_SDF, as a hand-off view
# A timing check violation fails a run with delays.
SCAN_RESULTS ?= $(VIEWS_DIR)/scan_results.txt
SCAN_SDF ?= max:$(VIEWS_DIR)/rbs_top_scan_shift_slow.sdf min:$(VIEWS_DIR)/rbs_top_scan_shift_fast.sdf
SCAN_RUN = timeout 1800 $(POPPY) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps $(SCAN_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) \
  tests/scan/rbs_scan_tb.sv --top rbs_scan_tb +chains=$(SCAN_CHAINS)

scan-results:
	@echo "scan-results: shift through every chain of $(SCAN_NETLIST) with and without delays"
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do test -s $$file || { echo "scan-results: $$file is missing"; exit 1; }; done
	@mkdir -p $(dir $(SCAN_RESULTS))
	rm -f $(SCAN_RESULTS) $(SCAN_RESULTS).*
	$(SCAN_RUN) -nospecify 2>&1 | tee $(SCAN_RESULTS).log0
	grep -q '^8 passed, 0 failed$$' $(SCAN_RESULTS).log0
	echo "zero delay: $$(grep -c 'passed, scan_out' $(SCAN_RESULTS).log0) chains passed" > $(SCAN_RESULTS).lines
	for delays in $(SCAN_SDF); do \
	  edge=$${delays%%:*}; file=$${delays#*:}; corner=$$(basename $$file .sdf); corner=$${corner##*_}; \
	  echo "scan-results: $$corner delays ($$edge) from $$file"; \
	  test -s $$file || { echo "scan-results: $$file is missing"; exit 1; }; \
	  status=0; \
	  $(SCAN_RUN) -sdf $$edge:rbs_scan_tb.dut=$$file -tchk_report $(SCAN_RESULTS).violations 2>&1 | tee $(SCAN_RESULTS).log || status=1; \
	  grep -q '^8 passed, 0 failed$$' $(SCAN_RESULTS).log || status=1; \
	  test -s $(SCAN_RESULTS).violations || { echo "scan-results: no timing check report"; exit 1; }; \
	  violations=$$(tail -n +2 $(SCAN_RESULTS).violations | wc -l); \
	  echo "scan-results: $$violations timing check violations"; \
	  test $$status -eq 0 -a $$violations -eq 0 || { echo "scan-results: the run with $$corner delays failed"; exit 1; }; \
	  annotated=$$(sed -n 's/.*coverage: \([0-9]*\) of \([0-9]*\) .*/\1 of \2 instances fully annotated/p' $(SCAN_RESULTS).log | head -1); \
	  test -n "$$annotated" || { echo "scan-results: no annotation found"; exit 1; }; \
	  echo "SDF, $$corner corner ($$edge): $$(grep -c 'passed, scan_out' $(SCAN_RESULTS).log) chains passed," \
	    "$$violations timing check violations, $$annotated, $$file" >> $(SCAN_RESULTS).lines; \
	done
	{ echo "Scan shift results of rbs_top"; \
	  echo "Written by make scan-results (tests/scan/rbs_scan_tb.sv) from runs of the simulator on $(SCAN_NETLIST)"; \
	  echo "with the chains of $(SCAN_CHAINS)."; echo; cat $(SCAN_RESULTS).lines; } > $(SCAN_RESULTS).next
	rm -f $(SCAN_RESULTS).log* $(SCAN_RESULTS).lines $(SCAN_RESULTS).violations
	mv $(SCAN_RESULTS).next $(SCAN_RESULTS)
	@echo "scan-results: results written to $(SCAN_RESULTS)"

.PHONY: scan-results

# Clock report and utilization of the final layout, one scene for each corner
CLOCK_DEF ?= $(FINAL_DIR)/$(TOP).def
CLOCK_REPORT ?= $(CHECKS_DIR)/clock_report.txt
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
TOPMETAL2_GDS ?= $(FINAL_DIR)/$(TOP).gds
KLAYOUT_PYTHON ?= python3

topmetal2:
	@echo "topmetal2: spacing of wide TopMetal2 lines in $(TOPMETAL2_GDS)"
	@test -s $(TOPMETAL2_GDS) || { echo "topmetal2: $(TOPMETAL2_GDS) is missing"; exit 1; }
	timeout 1800 $(KLAYOUT_PYTHON) scripts/topmetal2_spacing.py $(TOPMETAL2_GDS) $(TOP)

.PHONY: topmetal2

# Scan capture of stuck-at faults on the functional SRAM inputs, against the fault-free netlist
CAPTURE_NETLIST ?= $(OUT)/place/place.v
CAPTURE_CHAINS ?= $(OUT)/place/scan_chains.rpt
CAPTURE_DIR ?= $(CHECKS_DIR)/scan_capture
CAPTURE_LIBERTY ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CAPTURE_SAMPLE ?= 0
CAPTURE_PINS ?=

scan-capture:
	@echo "scan-capture: SRAM input faults in $(CAPTURE_NETLIST)"
	@for file in $(CAPTURE_NETLIST) $(CAPTURE_CHAINS); do test -s $$file || { echo "scan-capture: $$file is missing"; exit 1; }; done
	timeout 7200 python3 tests/scan/capture_faults.py $(CAPTURE_NETLIST) $(CAPTURE_CHAINS) $(CAPTURE_DIR) \
	  $(foreach file,$(CELL_MODELS) $(SRAM_MODELS),--library $(file)) --liberty $(CAPTURE_LIBERTY) \
	  --sample $(CAPTURE_SAMPLE) $(if $(CAPTURE_PINS),--pins '$(CAPTURE_PINS)') --jobs $(CHECK_THREADS) \
	  -- $(POPPY) sim --threads 1 -nospecify --timescale 1ns/1ps $(SRAM_MODELS) $(CELL_MODELS) tests/scan/rbs_capture_tb.sv --top rbs_capture_tb

.PHONY: scan-capture

# Placement mixes of the reference model
# The case accepts the frame that the engine sent and rejects a planted frame that no read in list order gives.
# MODEL_CASE can name another copy of the case.
MODEL_CASES_DIR ?= $(OUT)/model_cases
MODEL_CASE ?= tests/cases/model_placement_mix.sv

model-cases:
	@echo "model-cases: placement mixes of $(MODEL_DIR)/rbs_model.sv"
	rm -rf $(MODEL_CASES_DIR)
	mkdir -p $(MODEL_CASES_DIR)
	$(POPPY) sim $(RTL_DIR)/rbs_pkg.sv $(MODEL_DIR)/rbs_model.sv $(MODEL_CASE) --top model_placement_mix \
	  > $(MODEL_CASES_DIR)/model_mix.log 2>&1 || { tail -5 $(MODEL_CASES_DIR)/model_mix.log; exit 1; }
	@grep "^model_placement_mix:" $(MODEL_CASES_DIR)/model_mix.log
	@grep -q "^model_placement_mix: PASS" $(MODEL_CASES_DIR)/model_mix.log || { echo "model-cases: model_placement_mix failed"; exit 1; }

.PHONY: model-cases

# Every bench test and the random run with seeds 1 to PROBE_SEEDS at the grade's period
# The testbench seeds a stream of its own for every process from +seed, so a seed takes the same course in either
# simulator, and the probe is built with Verilator as the sign-off bench is. Two seeds of the random run that print
# one stimulus digest fail the probe, since a seed that the streams ignore would still pass every run.
# PROBE_SEEDS=2 BENCH_TESTS= runs seeds 1 and 2 of the random test alone.
PROBE_SEEDS ?= 40
VERILATOR ?= verilator
BENCH_TESTS = workload mbist mbist_faults resets collisions descriptors e2e streams $(EXTRA_BENCH_TESTS)
# A planted fault of tests/faults, when given, is applied to a copy of the RTL
FAULT ?=
SEED_PROBE_DIR ?= $(OUT)/seed_probe$(if $(FAULT),_$(basename $(notdir $(FAULT))))
SEED_PROBE_RTL = $(if $(FAULT),$(addprefix $(SEED_PROBE_DIR)/,$(RTL_FILES)),$(RTL_FILES))

seed-probe:
	@echo "seed-probe: every bench test and seeds 1 to $(PROBE_SEEDS) of the random run, clk_core $(CORE_PERIOD) ns"
	rm -rf $(SEED_PROBE_DIR)
	mkdir -p $(SEED_PROBE_DIR)/runs
	$(if $(FAULT),mkdir -p $(SEED_PROBE_DIR)/$(RTL_DIR) && cp $(RTL_DIR)/*.sv $(SEED_PROBE_DIR)/$(RTL_DIR)/ && patch -s -d $(SEED_PROBE_DIR) -p1 < $(FAULT) && echo "seed-probe: planted fault $(FAULT)")
	@echo "seed-probe: building the testbench"
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --top-module rbs_tb --Mdir $(SEED_PROBE_DIR)/obj -o bench -j $(CHECK_THREADS) \
	  $(SRAM_MODELS) $(CELL_MODELS) $(SEED_PROBE_RTL) $(MODEL_DIR)/rbs_model.sv $(TB_DIR)/rbs_tb.sv \
	  > $(SEED_PROBE_DIR)/build.log 2>&1 || { tail -20 $(SEED_PROBE_DIR)/build.log; exit 1; }
	@cd $(SEED_PROBE_DIR)/runs && failed=0 && \
	for run in $(foreach test,$(BENCH_TESTS),$(test):1) $(foreach seed,$(shell seq 1 $(PROBE_SEEDS)),random:$(seed)); do \
	  test=$${run%%:*}; seed=$${run#*:}; log=$$test.$$seed.log; \
	  timeout 1800 ../obj/bench +verilator+seed+1 +test=$$test +seed=$$seed +period_ns=$(CORE_PERIOD) > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log; then echo "seed-probe: test=$$test seed=$$seed PASS"; \
	  else failed=$$((failed + 1)); echo "seed-probe: test=$$test seed=$$seed FAIL: $$(grep -m1 -E 'BENCH FAIL|Error|error' $$log)"; fi; \
	done; \
	echo "seed-probe: $$failed runs failed"; \
	for seed in $(shell seq 1 $(PROBE_SEEDS)); do \
	  digest=$$(sed -n 's/^stimulus digest \([0-9a-fA-F]*\)$$/\1/p' random.$$seed.log | tail -1); \
	  echo "$${digest:-none} $$seed"; \
	done > digests.txt; \
	repeats=$$(awk '$$1 == "none" { print "seed-probe: random seed=" $$2 " printed no stimulus digest"; next } $$1 in first { print "seed-probe: random seeds " first[$$1] " and " $$2 " print one stimulus digest " $$1; next } { first[$$1] = $$2 }' digests.txt); \
	if [ -n "$$repeats" ]; then echo "$$repeats"; failed=$$((failed + 1)); \
	else echo "seed-probe: $(PROBE_SEEDS) random runs, $(PROBE_SEEDS) stimulus digests"; fi; \
	test $$failed -eq 0

.PHONY: seed-probe
