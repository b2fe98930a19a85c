# Build of rbs_top

TOP := rbs_top
BUILD ?= build
THREADS ?= 8

# Speed grade, by its clk_core frequency in MHz: 120 or 150
# It selects the design description, the constraints' periods and the sign-off configuration's variable, and each
# grade builds into a folder of its own.
GRADE ?= 120
ifeq ($(filter $(GRADE),120 150),)
  $(error GRADE must be 120 or 150, not $(GRADE))
endif
export GRADE

# Release 1.6 on the 3:2 die (FIXES=1, the default) or release 2.2 on the square die (SQUARE=2 FIXES=1)
# Both carry the RTL of release 1.5 (eco/status, eco/access_error) with the three fixes of eco/fixes: trst_n resets the
# TAP without tck, the egress stream reads eight words ahead, and a partial signal write holds the packer once. Each
# is laid out from synthesis in either grade, with the spare flip-flops as sinks of the trees, and each release and
# grade has its own IDCODE patch, sources, design description, build folder and sign-off configuration.
# Releases 1.2 to 2.1 are built and signed off from their own commits, which the README's Releases table names.
SQUARE ?= 0
FIXES ?= 1
ifeq ($(filter $(SQUARE),0 2),)
  $(error SQUARE must be 0 (release 1.6) or 2 (release 2.2), not $(SQUARE); release 2.0 is built from its own commit)
endif
ifneq ($(FIXES),1)
  $(error FIXES must be 1, not $(FIXES); releases 1.2 to 2.1 are built from their own commits)
endif
ifneq ($(FROZEN)$(SPARES)$(ACCESS_ERROR),)
  $(error FROZEN, SPARES and ACCESS_ERROR selected releases 1.2 to 1.5, which are built from their own commits)
endif
SQUARE_DIE := $(filter 2,$(SQUARE))
ifeq ($(SQUARE),2)
  VARIANT := $(if $(filter 120,$(GRADE)),square_v2,square_150_v1)
  DESIGN_JSON := designs/$(TOP)_square_fixes_$(GRADE).json
  OUT := $(BUILD)/$(TOP)_$(GRADE)_square_fixes
else
  VARIANT := fixes_$(GRADE)
  DESIGN_JSON := designs/$(TOP)_fixes_$(GRADE).json
  OUT := $(BUILD)/$(TOP)_$(GRADE)_fixes
endif
CORE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

SOURCES := $(BUILD)/$(VARIANT)_sources
RTL_DIR := $(SOURCES)/rtl
TB_DIR := $(SOURCES)/tb
MODEL_DIR := $(SOURCES)/model
EXTRA_BENCH_TESTS := status access_error
SIGNOFF_TOML := signoff/$(TOP)_$(VARIANT).toml
SIGNOFF_NAME := $(TOP)-$(GRADE)-$(if $(SQUARE_DIE),square-)fixes
FINAL_DIR := $(OUT)/final
VIEWS_DIR := $(OUT)/views
CHECKS_DIR := $(OUT)/checks
SPARE_MAP := $(VIEWS_DIR)/rbs_top_spare_map.txt
CHAIN_REPORT := $(OUT)/place/scan_chains.rpt

include tools/rbs.mk
include $(wildcard tools/checks.mk)

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

export PDK_ROOT ?= /opt/pdk
# The clock report takes the layout tool's extraction rules and wire values from its flow scripts
export FLOW_HOME ?= /opt/orfs/flow
export THREADS

# Sources, in the order of the design description
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
DESIGN_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["inc"] or []))')
SDC_FUNC ?= constraints/func.sdc
SDC_FILES ?= $(sort $(wildcard constraints/*.sdc))
# The modes that hold test_mode at 0 come first, as flow/timing.tcl explains
MODES ?= func mbist scan_shift scan_capture

SYNTH_DIR := $(OUT)/synth
FLOORPLAN_DIR := $(OUT)/floorplan
PLACE_DIR := $(OUT)/place
CTS_DIR := $(OUT)/cts
ROUTE_DIR := $(OUT)/route
ECO_DIR := $(OUT)/eco
EQUIVALENCE_DIR := $(OUT)/equivalence

# Stamp a stage's inputs by content
# The stamp is rewritten only when the hash of its files and words changes, so that a stage reruns on
# an edit and not on a date. The hashes leave out the file names, so that a copied build folder stays current.
define stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do sha256sum < $$file; done; echo '$(2)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "stamp: $(@D) has new inputs"; fi
endef

.PHONY: all synth floorplan place cts route observe eco final gds views picture report ci ci-place ci-targets ci-signoff ci-early ci-bench equivalence signoff signoff-command own-checks clean FORCE

all: gds views report ci-place ci-targets equivalence

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: $(SOURCES)/applied FORCE
	$(call stamp,$(DESIGN_FILES) $(SDC_FILES) tools/synth.tcl,$(TOOL_VERSIONS) $(DESIGN_INCLUDES))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(DESIGN_FILES)" RTL_INCLUDES="$(DESIGN_INCLUDES)" SDC=$(SDC_FUNC) \
	  $(SYNTHESIS) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan, scan flops and power grid
# The square die has a floorplan script of its own.
FLOORPLAN_SCRIPT := flow/floorplan$(if $(SQUARE_DIE),_square).tcl

# Release 2.2 at 120 MHz holds the east mouths of the signal-value channels to 40% density (runs/024, runs/027).
MOUTH_DENSITY := $(if $(filter square_v2,$(VARIANT)),40)
# Release 1.6 at 120 MHz holds the logic in front of the egress macros' control pins to 40% density (runs/027).
EGRESS_PIN_SCREEN := $(if $(filter fixes_120,$(VARIANT)),40)

floorplan: $(FLOORPLAN_DIR)/floorplan.odb

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(TOP).v $(SDC_FILES) flow/setup.tcl $(FLOORPLAN_SCRIPT) flow/scan.tcl flow/pdn.tcl,$(TOOL_VERSIONS) $(if $(MOUTH_DENSITY),MOUTH_DENSITY=$(MOUTH_DENSITY)) $(if $(EGRESS_PIN_SCREEN),EGRESS_PIN_SCREEN=$(EGRESS_PIN_SCREEN)))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	STAGE_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_DIR)/$(TOP).v SDC=$(SDC_FUNC) MOUTH_DENSITY=$(MOUTH_DENSITY) EGRESS_PIN_SCREEN=$(EGRESS_PIN_SCREEN) \
	  $(LAYOUT) -threads $(THREADS) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log

# Global placement with the scan chains stitched
# At 150 MHz the tree stage clocks the SRAM read registers late, so they are kept off the chain ends, where a
# scan port would see the delay as skew.
SCAN_READ_FREE_ENDS := $(if $(filter 150,$(GRADE)),1,0)

# The spare cell islands are placed after the scan chains are stitched. Every spare flip-flop goes on its clock at
# placement, so that the tree builder balances it, and the TAP's test-mode reset is planned as a buffered trunk.
# SPARE_CLOCK_PLANT=tied or cfg_core leaves a spare flip-flop off its clock, only to see the spare cell map's check fail.
SPARE_CLOCK_PLANT ?=
ISLAND_STAGE_FILES := flow/islands.tcl flow/tap_reset.tcl
ISLAND_STAGE_WORDS := SPARE_ISLANDS=1 SPARE_FLOP_CLOCKS=1 TAP_RESET_TRUNK=1 $(SPARE_CLOCK_PLANT)

place: $(PLACE_DIR)/place.odb

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/floorplan.odb $(SDC_FILES) flow/setup.tcl flow/place.tcl flow/scan.tcl $(ISLAND_STAGE_FILES),$(TOOL_VERSIONS) SCAN_READ_FREE_ENDS=$(SCAN_READ_FREE_ENDS) $(ISLAND_STAGE_WORDS))

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha256
	STAGE_DIR=$(PLACE_DIR) INPUT_DB=$(FLOORPLAN_DIR)/floorplan.odb SDC=$(SDC_FUNC) SCAN_READ_FREE_ENDS=$(SCAN_READ_FREE_ENDS) \
	  SPARE_ISLANDS=1 SPARE_FLOP_CLOCKS=1 SPARE_CLOCK_PLANT=$(SPARE_CLOCK_PLANT) TAP_RESET_TRUNK=1 \
	  $(LAYOUT) -threads $(THREADS) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log

# Clock trees, with timing repaired at both corners
cts: $(CTS_DIR)/cts.odb

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/place.odb FORCE
	$(call stamp,$(PLACE_DIR)/place.odb $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/cts.tcl flow/read_delays.tcl,$(TOOL_VERSIONS) $(ISLAND_STAGE_WORDS))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	STAGE_DIR=$(CTS_DIR) INPUT_DB=$(PLACE_DIR)/place.odb SDC=$(SDC_FUNC) MODES="$(MODES)" SDC_DIR=constraints \
	  $(LAYOUT) -threads $(THREADS) flow/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log

# Global and detailed routing, antenna repair and fill
# METAL2_RESERVE sets the share of Metal2 tracks that global routing keeps back for pin access (0.3 unless set).
# Release 2.2 at 150 MHz keeps 0.25, which clears the vertical edges beside u_value1's east side (runs/027).
METAL2_RESERVE ?= $(if $(filter square_150_v1,$(VARIANT)),0.25)

route: $(ROUTE_DIR)/route.odb

$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/cts.odb FORCE
	$(call stamp,$(CTS_DIR)/cts.odb $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/read_delays.tcl flow/route.tcl,$(TOOL_VERSIONS) READ_DELAYS_ON_ROUTES=1 $(if $(METAL2_RESERVE),METAL2_RESERVE=$(METAL2_RESERVE)))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha256
	STAGE_DIR=$(ROUTE_DIR) INPUT_DB=$(CTS_DIR)/cts.odb MODES="$(MODES)" SDC_DIR=constraints \
	  READ_DELAYS_ON_ROUTES=1 METAL2_RESERVE=$(METAL2_RESERVE) \
	  $(LAYOUT) -threads $(THREADS) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log

# Collar observation moved onto the nets that drive the SRAM pins, with the edited nets routed again
OBSERVE_DIR := $(OUT)/observe

observe: $(OBSERVE_DIR)/observe.odb

$(OBSERVE_DIR)/inputs.sha256: $(ROUTE_DIR)/route.odb FORCE
	$(call stamp,$(ROUTE_DIR)/route.odb flow/setup.tcl flow/observe.tcl,$(TOOL_VERSIONS))

$(OBSERVE_DIR)/observe.odb: $(OBSERVE_DIR)/inputs.sha256
	STAGE_DIR=$(OBSERVE_DIR) INPUT_DB=$(ROUTE_DIR)/route.odb \
	  $(LAYOUT) -threads $(THREADS) flow/observe.tcl 2>&1 | tee $(OBSERVE_DIR)/observe.log

# Timing ECO on the routed design, which passes it on unchanged when nothing fails
# With SIGNOFF_DIR set to a sign-off run's output on the final layout, its parasitics time the design, as long as
# the final stage was written from this same routed design.
SIGNOFF_DIR ?=
SIGNOFF_SPEFS := $(wildcard $(if $(SIGNOFF_DIR),$(SIGNOFF_DIR)/parasitics/*.spef))

# Nets that the ECO routes again, for a pin patch that sign-off's routing check flags and the router's own check
# passes (runs/018). The current layouts need none.
ECO_REROUTE_NETS ?=

eco: $(ECO_DIR)/eco.odb

$(ECO_DIR)/inputs.sha256: $(OBSERVE_DIR)/observe.odb FORCE
	$(call stamp,$(OBSERVE_DIR)/observe.odb $(SIGNOFF_SPEFS) $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/eco.tcl,$(TOOL_VERSIONS) ECO_REROUTE_NETS=$(ECO_REROUTE_NETS))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha256
	STAGE_DIR=$(ECO_DIR) INPUT_DB=$(OBSERVE_DIR)/observe.odb MODES="$(MODES)" SDC_DIR=constraints \
	  SIGNOFF_DIR=$(SIGNOFF_DIR) SOURCE_RECORD=$(OUT)/final/source.sha256 ECO_REROUTE_NETS="$(ECO_REROUTE_NETS)" \
	  $(LAYOUT) -threads $(THREADS) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log

# Sources of the selected release and grade
# The changes of the STATUS ECO, the access error fix, the three fixes and the IDCODE of the release and grade are
# applied in turn to copies of the RTL, testbench and model, which every stage and simulation reads.
PATCHES := eco/status/rtl.patch eco/status/testbench.patch eco/status/model.patch \
  eco/access_error/rtl.patch eco/access_error/testbench.patch eco/access_error/model.patch \
  eco/fixes/rtl.patch eco/$(VARIANT)/rtl.patch eco/$(VARIANT)/testbench.patch
IDCODE_OF_fixes_120 := 2B510001
IDCODE_OF_fixes_150 := 3B510001
IDCODE_OF_square_v2 := 2B511001
IDCODE_OF_square_150_v1 := 1B512001
MBIST_IDCODE := $(IDCODE_OF_$(VARIANT))

.PHONY: fixes-sources

fixes-sources: $(SOURCES)/applied

$(SOURCES)/inputs.sha256: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) tb/rbs_tb.sv model/rbs_model.sv $(PATCHES),)

$(SOURCES)/applied: $(SOURCES)/inputs.sha256
	rm -rf $(SOURCES)/rtl $(SOURCES)/tb $(SOURCES)/model $@
	cp -r rtl tb model $(SOURCES)/
	for change in $(PATCHES); do \
	  echo "fixes-sources: applying $$change"; \
	  patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - -d $(SOURCES) < $$change || { echo "fixes-sources: $$change does not apply"; exit 1; }; \
	done
	touch $@

xprop model-cases seed-probe: $(SOURCES)/applied

# Final database, DEF, netlist, constraints and parasitics of each corner
FINAL_INPUT := $(ECO_DIR)/eco.odb

final: $(FINAL_DIR)/rbs_top.def

$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUT) FORCE
	$(call stamp,$(FINAL_INPUT) $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/final.tcl,$(TOOL_VERSIONS))

$(FINAL_DIR)/rbs_top.def: $(FINAL_DIR)/inputs.sha256
	STAGE_DIR=$(FINAL_DIR) INPUT_DB=$(FINAL_INPUT) MODES="$(MODES)" SDC_DIR=constraints \
	  $(LAYOUT) -threads $(THREADS) flow/final.tcl 2>&1 | tee $(FINAL_DIR)/final.log
	sha256sum $(FINAL_INPUT) | cut -d ' ' -f 1 > $(FINAL_DIR)/source.sha256

# GDS of the final layout, with the kit's cell and SRAM layouts
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := $(shell sed -n '/^set sram_masters/,/^}/{/RM_/p}' flow/setup.tcl)
LEF_FILES := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lef/$(master).lef)
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/gds/$(master).gds)
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

gds: $(FINAL_DIR)/rbs_top.gds

$(FINAL_DIR)/rbs_top.gds: $(FINAL_DIR)/rbs_top.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd top_name=$(TOP) -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$(LEF_FILES)" -rd cell_gds="$(CELL_GDS)" 2>&1 | tee $(FINAL_DIR)/gds.log

# Hand-off views: abstract, timing views at three corners, netlist, parasitics, constraints of each mode and test views
# Each corner's timing view is written in a session of its own.
VIEW_CORNERS := slow typical fast
MODE_VIEWS := $(foreach mode,$(MODES),$(VIEWS_DIR)/rbs_top_$(mode).sdc)
DELAY_VIEWS := $(foreach mode,scan_shift mbist,$(foreach corner,slow fast,$(VIEWS_DIR)/rbs_top_$(mode)_$(corner).sdf))

views: $(VIEWS_DIR)/rbs_top.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rbs_top_$(corner).lib $(VIEWS_DIR)/rbs_top_$(corner).spef) \
  $(VIEWS_DIR)/rbs_top.v $(MODE_VIEWS) $(VIEWS_DIR)/rbs_top_clock_skew.txt $(VIEWS_DIR)/constraints.pass \
  $(VIEWS_DIR)/rbs_top_scan_chains.txt $(VIEWS_DIR)/rbs_top_tap.txt $(VIEWS_DIR)/mbist_results.txt $(VIEWS_DIR)/scan_results.txt \
  $(SPARE_MAP)

$(VIEWS_DIR)/inputs.sha256: $(FINAL_DIR)/rbs_top.def FORCE
	$(call stamp,$(FINAL_DIR)/rbs_top.odb $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/rbs_top_$(corner).spef) \
	  $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/views.tcl scripts/mode_views.tcl,$(TOOL_VERSIONS) $(MODES))

$(VIEWS_DIR)/rbs_top_%.lib: $(VIEWS_DIR)/inputs.sha256
	CORNER=$* STAGE_DIR=$(VIEWS_DIR) FINAL_DIR=$(FINAL_DIR) SDC_DIR=constraints \
	  $(LAYOUT) -threads $(THREADS) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views_$*.log

$(VIEWS_DIR)/rbs_top.lef: $(VIEWS_DIR)/rbs_top_typical.lib

$(VIEWS_DIR)/rbs_top_%.spef: $(VIEWS_DIR)/inputs.sha256
	cp $(FINAL_DIR)/$(@F) $@

$(VIEWS_DIR)/rbs_top.v: $(VIEWS_DIR)/inputs.sha256
	cp $(FINAL_DIR)/$(@F) $@

# Constraints of each mode and delays for the netlist runs, written from the final database
$(VIEWS_DIR)/rbs_top_clock_skew.txt: $(VIEWS_DIR)/inputs.sha256
	STAGE_DIR=$(VIEWS_DIR) FINAL_DIR=$(FINAL_DIR) SDC_DIR=constraints MODES="$(MODES)" \
	  $(LAYOUT) -threads $(THREADS) scripts/mode_views.tcl 2>&1 | tee $(VIEWS_DIR)/mode_views.log

$(MODE_VIEWS) $(DELAY_VIEWS): $(VIEWS_DIR)/rbs_top_clock_skew.txt

# Time the final design again under the written constraints alone, against the final stage's figures
$(VIEWS_DIR)/constraints.pass: $(MODE_VIEWS) scripts/check_mode_sdc.tcl
	rm -f $@
	FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) MODES="$(MODES)" \
	  $(LAYOUT) -threads $(THREADS) scripts/check_mode_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/check_mode_sdc.log
	touch $@

# Test views: scan chain definition, TAP instruction map, and the MBIST and scan shift results of the routed netlist
$(VIEWS_DIR)/rbs_top_scan_chains.txt: $(FINAL_DIR)/rbs_top.def $(CHAIN_REPORT) $(MODE_VIEWS) scripts/scan_chains.py \
  tests/scan/rbs_scan_tb.sv tests/scan/rbs_capture_tb.sv
	python3 scripts/scan_chains.py $(FINAL_DIR)/$(TOP).v $(CHAIN_REPORT) $@ \
	  --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --shift-constraints $(VIEWS_DIR)/rbs_top_scan_shift.sdc --capture-constraints $(VIEWS_DIR)/rbs_top_scan_capture.sdc \
	  --shift-bench tests/scan/rbs_scan_tb.sv --capture-bench tests/scan/rbs_capture_tb.sv

$(VIEWS_DIR)/rbs_top_tap.txt: scripts/tap_map.py $(SOURCES)/applied
	mkdir -p $(@D)
	python3 scripts/tap_map.py $(RTL_DIR)/rbs_tap.sv $(RTL_DIR)/rbs_pkg.sv $@

$(VIEWS_DIR)/mbist_results.txt: $(FINAL_DIR)/rbs_top.def $(DELAY_VIEWS) tests/mbist/rbs_mbist_tb.sv
	$(MAKE) --no-print-directory mbist MBIST_NETLIST=$(FINAL_DIR)/$(TOP).v MBIST_RESULTS=$@

$(VIEWS_DIR)/scan_results.txt: $(VIEWS_DIR)/rbs_top_scan_chains.txt $(DELAY_VIEWS) tests/scan/rbs_scan_tb.sv
	$(MAKE) --no-print-directory scan-results SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v SCAN_CHAINS=$< SCAN_RESULTS=$@

# Spare cell map of the islands, with the clock, reset, scan enable and chain nets that a fix may take
# SPARE_MAP_PLANT=gated or full lists a gated or a full clock net for one island, only to see the map's check fail.
# The map requires a flip-flop on clk_core at every island and on clk_cfg at the islands that the island stage names,
# each on its island's own leaf.
LEAF_REPORT := $(PLACE_DIR)/islands.rpt
SPARE_MAP_CLOCKS := SPARE_MAP_REQUIRE_CLOCKS=1 SPARE_MAP_OWN_CLOCKS=1 \
  SPARE_MAP_CFG_ISLANDS="$$(sed -n 's/^clk_cfg islands: //p' $(LEAF_REPORT))"

$(VIEWS_DIR)/rbs_top_spare_map.txt: $(VIEWS_DIR)/inputs.sha256 $(CHAIN_REPORT) scripts/spare_map.tcl $(LEAF_REPORT)
	STAGE_DIR=$(VIEWS_DIR) FINAL_DIR=$(FINAL_DIR) CHAINS=$(CHAIN_REPORT) SDC_DIR=constraints MODES=func \
	  MAP=$@ SPARE_MAP_PLANT=$(SPARE_MAP_PLANT) $(SPARE_MAP_CLOCKS) \
	  $(LAYOUT) -threads $(THREADS) scripts/spare_map.tcl 2>&1 | tee $(VIEWS_DIR)/spare_map.log

# Table of the abstract's pins in the integration notes
# LAYOUT_COMMIT names the commit whose layout the build holds, which the table cites.
.PHONY: pin-table

LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

pin-table: $(VIEWS_DIR)/rbs_top.lef scripts/pin_table.py
	python3 scripts/pin_table.py $< doc/integration.rst --commit $(LAYOUT_COMMIT)

# Routes of the worst SRAM paths in func at the slow corner, with the nets that detour
.PHONY: sram-routes

SRAM_PATHS ?= 200

sram-routes: $(FINAL_DIR)/rbs_top.def scripts/sram_routes.tcl
	mkdir -p $(CHECKS_DIR)
	FINAL_DIR=$(FINAL_DIR) REPORT=$(CHECKS_DIR)/sram_routes.txt PATHS=$(SRAM_PATHS) \
	  $(LAYOUT) -threads $(THREADS) scripts/sram_routes.tcl 2>&1 | tee $(CHECKS_DIR)/sram_routes.log

# TAP reset and collar paths of a stage's database, with the scan shift and MBIST constraints
# TAP_STAGE names the stage: place, cts, route or final.
.PHONY: tap-paths

TAP_STAGE ?= place
TAP_STAGE_DB := $(if $(filter final,$(TAP_STAGE)),$(FINAL_DIR)/rbs_top.odb,$(OUT)/$(TAP_STAGE)/$(TAP_STAGE).odb)

tap-paths: $(TAP_STAGE_DB) scripts/tap_paths.tcl
	mkdir -p $(CHECKS_DIR)
	INPUT_DB=$(TAP_STAGE_DB) SDC_DIR=constraints REPORT=$(CHECKS_DIR)/tap_paths_$(TAP_STAGE).txt \
	  $(LAYOUT) -threads $(THREADS) scripts/tap_paths.tcl 2>&1 | tee $(CHECKS_DIR)/tap_paths_$(TAP_STAGE).log

# Picture of the routed design for the documents, in 64 colours to keep it small
# Each release and grade has its own picture, with the spare cell islands ringed and numbered.
PICTURE_FILE := doc/images/rbs_top_$(if $(SQUARE_DIE),square_)fixes_$(GRADE).png
PICTURE_MARK := spare_*
PICTURE_MARKS := $(FINAL_DIR)/picture_marks.txt

picture: $(PICTURE_FILE)

$(PICTURE_FILE): $(FINAL_DIR)/rbs_top.def flow/picture.tcl
	mkdir -p $(@D)
	INPUT_DEF=$< WIDTH=900 IMAGE=$(FINAL_DIR)/rbs_top.png MARK='$(PICTURE_MARK)' MARKS=$(PICTURE_MARKS) \
	  $(PICTURE) -threads $(THREADS) flow/picture.tcl 2>&1 | tee $(FINAL_DIR)/picture.log
	convert $(FINAL_DIR)/rbs_top.png \
	  -fill none -stroke cyan -strokewidth 2 -draw "$$(grep ^circle $(PICTURE_MARKS))" \
	  -font DejaVu-Sans -fill cyan -stroke none -pointsize 11 -draw "$$(grep ^text $(PICTURE_MARKS))" \
	  -colors 64 -set comment "Generated by make picture GRADE=$(GRADE)$(if $(SQUARE_DIE), SQUARE=$(SQUARE)) FIXES=1 (flow/picture.tcl) from the final DEF" PNG8:$@

# Reports and picture of the placed design
report: $(PLACE_DIR)/report/place.png

$(PLACE_DIR)/report/inputs.sha256: $(PLACE_DIR)/place.odb FORCE
	$(call stamp,$(PLACE_DIR)/place.def $(SDC_FILES) flow/setup.tcl flow/report.tcl,$(TOOL_VERSIONS))

$(PLACE_DIR)/report/place.png: $(PLACE_DIR)/report/inputs.sha256
	STAGE_DIR=$(PLACE_DIR)/report INPUT_DEF=$(PLACE_DIR)/place.def SDC=$(SDC_FUNC) IMAGE=$@ \
	  $(PICTURE) -threads $(THREADS) flow/report.tcl 2>&1 | tee $(PLACE_DIR)/report/report.log

# Checks of the placed design for continuous integration
ci-place: $(PLACE_DIR)/check/pass

$(PLACE_DIR)/check/inputs.sha256: $(PLACE_DIR)/place.odb FORCE
	$(call stamp,$(PLACE_DIR)/place.odb $(SDC_FILES) flow/setup.tcl flow/check.tcl,$(TOOL_VERSIONS))

$(PLACE_DIR)/check/pass: $(PLACE_DIR)/check/inputs.sha256
	rm -f $@
	STAGE_DIR=$(PLACE_DIR)/check INPUT_DB=$(PLACE_DIR)/place.odb SDC=$(SDC_FUNC) \
	  $(LAYOUT) -threads $(THREADS) flow/check.tcl 2>&1 | tee $(PLACE_DIR)/check/check.log
	touch $@

# Equivalence of the placed netlist with the RTL, scan held off
equivalence: $(EQUIVALENCE_DIR)/pass

$(EQUIVALENCE_DIR)/inputs.sha256: $(PLACE_DIR)/place.odb FORCE
	$(call stamp,$(PLACE_DIR)/place.v $(SYNTH_DIR)/$(TOP).v $(DESIGN_FILES) $(EQUIVALENCE_SCRIPT),$(TOOL_VERSIONS) $(DESIGN_INCLUDES))

$(EQUIVALENCE_DIR)/pass: $(EQUIVALENCE_DIR)/inputs.sha256
	rm -f $@
	EQUIVALENCE_DIR=$(EQUIVALENCE_DIR) NETLIST=$(PLACE_DIR)/place.v STAGES=$(SYNTH_DIR)/stages \
	  RTL_FILES="$(DESIGN_FILES)" RTL_INCLUDES="$(DESIGN_INCLUDES)" $(EQUIVALENCE)
	touch $@

# Floorplan and scan targets of the placed layout
# Each floorplan has its own outline, aspect and macro orientations in flow/targets_FLOORPLAN.tcl. TARGETS_FLOORPLAN
# holds a layout to the other floorplan's targets, only to see them fail.
TARGETS_FLOORPLAN ?= $(if $(SQUARE_DIE),square,wide)
ifeq ($(filter $(TARGETS_FLOORPLAN),wide square),)
  $(error TARGETS_FLOORPLAN must be wide or square, not $(TARGETS_FLOORPLAN))
endif

ci-targets: $(PLACE_DIR)/targets/pass

$(PLACE_DIR)/targets/inputs.sha256: $(PLACE_DIR)/place.odb FORCE
	$(call stamp,$(PLACE_DIR)/place.odb $(PLACE_DIR)/scan_chains.rpt $(sort $(wildcard flow/*.tcl)),$(TOOL_VERSIONS) TARGETS_FLOORPLAN=$(TARGETS_FLOORPLAN))

$(PLACE_DIR)/targets/pass: $(PLACE_DIR)/targets/inputs.sha256
	rm -f $@
	STAGE_DIR=$(PLACE_DIR)/targets INPUT_DB=$(PLACE_DIR)/place.odb CHAINS=$(PLACE_DIR)/scan_chains.rpt \
	  FLOORPLAN_TARGETS=flow/targets_$(TARGETS_FLOORPLAN).tcl \
	  $(LAYOUT) -threads $(THREADS) flow/targets.tcl 2>&1 | tee $(PLACE_DIR)/targets/targets.log
	touch $@

# Sign-off checks of the sources and of the placed layout's constraints
# Continuous integration runs the lock, design, bench, coverage and mutant checks of release 1.6 at 120 MHz and the
# bench of every other current configuration on its own copies.
SIGNOFF ?= signoff
SIGNOFF_CONFIG := $(SIGNOFF_TOML) -D grade=$(GRADE)

ci-signoff: $(SOURCES)/applied
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/$(SIGNOFF_NAME).ci

ci-bench: $(SOURCES)/applied
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only bench -j $(THREADS) --out $(BUILD)/signoff/$(SIGNOFF_NAME).ci

ci-early: $(PLACE_DIR)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/place.def -j $(THREADS) --out $(BUILD)/signoff/$(SIGNOFF_NAME).early

ci: ci-place ci-targets equivalence ci-early ci-signoff model-cases
	$(MAKE) --no-print-directory ci-place ci-targets equivalence ci-early ci-bench GRADE=150
	$(MAKE) --no-print-directory ci-place ci-targets equivalence ci-early ci-bench SQUARE=2 GRADE=120
	$(MAKE) --no-print-directory ci-place ci-targets equivalence ci-early ci-bench SQUARE=2 GRADE=150
	$(MAKE) --no-print-directory faults-dry

# Every fault patch of the current configurations' faults files against the current files
# A patch of rtl/, tb/ or model/ is planted in a copy and its configuration's patches must still apply on top, so a
# change of rtl/, tb/, model/ or an ECO patch that moves a fault's context fails here rather than in a sign-off run.
CURRENT_FAULTS := $(foreach variant,fixes_120 fixes_150 square_v2 square_150_v1,signoff/$(TOP)_$(variant).faults.toml)

faults-dry:
	python3 scripts/faults_dry.py --work $(BUILD)/faults_dry $(CURRENT_FAULTS)

.PHONY: faults-dry

# Whole sign-off of the final layout and the project's own checks on it
# The sign-off command and the own checks run side by side, each into a log of its own. Every check runs, and the
# target fails if any one failed. SIGNOFF_FLAGS passes --record or --release to the sign-off command.
FINAL_CHECKS := xprop scan scan-capture mbist clock-report topmetal2
SIGNOFF_FLAGS ?=
SIGNOFF_LOG := $(BUILD)/signoff/$(SIGNOFF_NAME).log
CHECKS_LOG := $(CHECKS_DIR)/own_checks.log

signoff: gds views
	mkdir -p $(dir $(SIGNOFF_LOG)) $(dir $(CHECKS_LOG))
	$(MAKE) --no-print-directory -k -j 2 signoff-command own-checks

signoff-command:
	@echo "signoff: sign-off command, log in $(SIGNOFF_LOG)"
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1 || status=$$?; \
	tail -45 $(SIGNOFF_LOG); \
	exit $$status

own-checks:
	@echo "signoff: own checks, log in $(CHECKS_LOG)"
	status=0; \
	for check in $(FINAL_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v MBIST_NETLIST=$(FINAL_DIR)/$(TOP).v \
	    CAPTURE_NETLIST=$(FINAL_DIR)/$(TOP).v SCAN_CHAINS=$(CHAIN_REPORT) CAPTURE_CHAINS=$(CHAIN_REPORT); \
	  then result=passed; else result=FAILED; status=1; fi; \
	  echo "own-checks: $$check $$result in $$(( $$(date +%s) - start )) s"; \
	done > $(CHECKS_LOG) 2>&1; \
	grep "^own-checks:\|^capture: .*detected\|^capture:   " $(CHECKS_LOG) || true; \
	exit $$status

clean:
	rm -rf $(OUT)

FORCE:
