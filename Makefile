# Build of rbs_top

TOP := rbs_top
BUILD ?= build
THREADS ?= 8
OUT := $(BUILD)/$(TOP)

include tools/rbs.mk
include $(wildcard tools/checks.mk)

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

export PDK_ROOT ?= /opt/pdk
export THREADS

# Sources, in the order of design.json
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))')
SDC_FUNC ?= constraints/func.sdc
SDC_FILES ?= $(sort $(wildcard constraints/*.sdc))
MODES ?= func scan_shift scan_capture mbist

SYNTH_DIR := $(OUT)/synth
FLOORPLAN_DIR := $(OUT)/floorplan
PLACE_DIR := $(OUT)/place
CTS_DIR := $(OUT)/cts
ROUTE_DIR := $(OUT)/route
EQUIVALENCE_DIR := $(OUT)/eqcheck

# Stamp a stage's inputs by content
# The stamp is rewritten only when the hash of its files and words changes, so that a stage reruns on
# an edit and not on a date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "stamp: $(@D) has new inputs"; fi
endef

.PHONY: all synth floorplan place cts route report ci ci-place eqcheck clean FORCE

all: report ci-place eqcheck

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(DESIGN_FILES) $(SDC_FILES) tools/synth.tcl,$(TOOL_VERSIONS) $(DESIGN_INCLUDES))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(DESIGN_FILES)" RTL_INCLUDES="$(DESIGN_INCLUDES)" SDC=$(SDC_FUNC) \
	  $(SYNTHESIS) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan, scan flops and power grid
floorplan: $(FLOORPLAN_DIR)/floorplan.odb

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(TOP).v $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl,$(TOOL_VERSIONS))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	STAGE_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_DIR)/$(TOP).v SDC=$(SDC_FUNC) \
	  $(LAYOUT) -threads $(THREADS) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log

# Global placement with the scan chains stitched
place: $(PLACE_DIR)/place.odb

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/floorplan.odb $(SDC_FILES) flow/setup.tcl flow/place.tcl flow/scan.tcl,$(TOOL_VERSIONS))

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha256
	STAGE_DIR=$(PLACE_DIR) INPUT_DB=$(FLOORPLAN_DIR)/floorplan.odb SDC=$(SDC_FUNC) \
	  $(LAYOUT) -threads $(THREADS) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log

# Clock trees, with timing repaired at both corners
cts: $(CTS_DIR)/cts.odb

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/place.odb FORCE
	$(call stamp,$(PLACE_DIR)/place.odb $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/cts.tcl,$(TOOL_VERSIONS))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	STAGE_DIR=$(CTS_DIR) INPUT_DB=$(PLACE_DIR)/place.odb SDC=$(SDC_FUNC) MODES="$(MODES)" SDC_DIR=constraints \
	  $(LAYOUT) -threads $(THREADS) flow/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log

# Global and detailed routing, antenna repair and fill
route: $(ROUTE_DIR)/route.odb

$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/cts.odb FORCE
	$(call stamp,$(CTS_DIR)/cts.odb $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/route.tcl,$(TOOL_VERSIONS))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha256
	STAGE_DIR=$(ROUTE_DIR) INPUT_DB=$(CTS_DIR)/cts.odb MODES="$(MODES)" SDC_DIR=constraints \
	  $(LAYOUT) -threads $(THREADS) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log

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
eqcheck: $(EQUIVALENCE_DIR)/pass

$(EQUIVALENCE_DIR)/inputs.sha256: $(PLACE_DIR)/place.odb FORCE
	$(call stamp,$(PLACE_DIR)/place.v $(SYNTH_DIR)/$(TOP).v $(DESIGN_FILES) tools/eqcheck.sh,$(TOOL_VERSIONS) $(DESIGN_INCLUDES))

$(EQUIVALENCE_DIR)/pass: $(EQUIVALENCE_DIR)/inputs.sha256
	rm -f $@
	EQUIVALENCE_DIR=$(EQUIVALENCE_DIR) NETLIST=$(PLACE_DIR)/place.v STAGES=$(SYNTH_DIR)/stages \
	  RTL_FILES="$(DESIGN_FILES)" RTL_INCLUDES="$(DESIGN_INCLUDES)" $(EQUIVALENCE)
	touch $@

ci: ci-place eqcheck

clean:
	rm -rf $(OUT)

FORCE:
