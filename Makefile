# Build of rbs_top

TOP := rbs_top
BUILD ?= build
THREADS ?= 8

# Speed grade, by its clk_core frequency in MHz: 120 (release 1.0) or 150
# It selects the design description, the constraints' periods and the sign-off configuration's variable, and each
# grade builds into a folder of its own.
GRADE ?= 120
ifeq ($(filter $(GRADE),120 150),)
  $(error GRADE must be 120 or 150, not $(GRADE))
endif
export GRADE

# Square derivative: SQUARE=1 builds release 2.0, the function of release 1.5 laid out from synthesis on the square
# outline at 120 MHz, with the spare cells in its base layers and their clock leaves split after the tree. SQUARE=2
# builds release 2.1 in either grade, with every spare flip-flop a sink of the tree: rbs_top-120-square-v1 at
# 120 MHz and rbs_top-150-square at 150 MHz. Each release and grade has its own sources, design description, build
# folder and sign-off configuration.
SQUARE ?= 0
ifeq ($(filter $(SQUARE),0 1 2),)
  $(error SQUARE must be 0, 1 or 2, not $(SQUARE))
endif
ifeq ($(SQUARE)$(GRADE),1150)
  $(error release 2.0 of the square derivative is built at 120 MHz only; SQUARE=2 GRADE=150 builds the 150 MHz grade)
endif
SQUARE_DIE := $(filter 1 2,$(SQUARE))

# Release 1.6 (FIXES=1, the 3:2 die) and release 2.2 (SQUARE=2 FIXES=1, the square die) add the three RTL fixes of
# eco/fixes to the function of releases 1.5 and 2.1: trst_n resets the TAP without tck, the egress stream reads eight
# words ahead, and a partial signal write holds the packer once. Each is laid out from synthesis in either grade,
# with the spare flip-flops of release 2.1 as sinks of the trees, and gives an IDCODE of its own.
FIXES ?= 0
ifeq ($(filter $(FIXES),0 1),)
  $(error FIXES must be 0 or 1, not $(FIXES))
endif
ifeq ($(FIXES)$(SQUARE),11)
  $(error release 2.0 takes no fixes; SQUARE=2 FIXES=1 builds release 2.2)
endif
# Layouts from synthesis on copies of their own sources
OWN_SOURCES := $(SQUARE_DIE)$(filter 1,$(FIXES))
ifeq ($(FIXES)$(SQUARE),10)
  SQUARE_TAG := fixes_$(GRADE)
  DESIGN_JSON := designs/$(TOP)_fixes_$(GRADE).json
  OUT := $(BUILD)/$(TOP)_$(GRADE)_fixes
else ifeq ($(FIXES)$(SQUARE)$(GRADE),12120)
  SQUARE_TAG := square_v2
  DESIGN_JSON := designs/$(TOP)_square_fixes_120.json
  OUT := $(BUILD)/$(TOP)_120_square_fixes
else ifeq ($(FIXES)$(SQUARE)$(GRADE),12150)
  SQUARE_TAG := square_150_v1
  DESIGN_JSON := designs/$(TOP)_square_fixes_150.json
  OUT := $(BUILD)/$(TOP)_150_square_fixes
else ifeq ($(SQUARE),1)
  SQUARE_TAG := square
  DESIGN_JSON := designs/$(TOP)_square_$(GRADE).json
  OUT := $(BUILD)/$(TOP)_$(GRADE)_square
else ifeq ($(SQUARE)$(GRADE),2120)
  SQUARE_TAG := square_v1
  DESIGN_JSON := designs/$(TOP)_square_v1_120.json
  OUT := $(BUILD)/$(TOP)_120_square_v1
else ifeq ($(SQUARE)$(GRADE),2150)
  SQUARE_TAG := square_150
  DESIGN_JSON := designs/$(TOP)_square_150.json
  OUT := $(BUILD)/$(TOP)_150_square
else
  DESIGN_JSON := designs/$(TOP)_$(GRADE).json
  OUT := $(BUILD)/$(TOP)_$(GRADE)
endif
CORE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

# Layout to finish, check and sign off: the access error fix on the spare cells (release 1.5), with ACCESS_ERROR=0
# the spare cells on the STATUS ECO's layout (release 1.4), with SPARES=0 the STATUS ECO's layout itself (release
# 1.3), or with FROZEN=1 the release layout (release 1.2). Each is built from the one before it, and the release
# layout is built the same way in every case.
FROZEN ?= 0
SPARES ?= 1
ACCESS_ERROR ?= 1
ifeq ($(filter $(FROZEN),0 1),)
  $(error FROZEN must be 0 or 1, not $(FROZEN))
endif
ifeq ($(filter $(SPARES),0 1),)
  $(error SPARES must be 0 or 1, not $(SPARES))
endif
ifeq ($(filter $(ACCESS_ERROR),0 1),)
  $(error ACCESS_ERROR must be 0 or 1, not $(ACCESS_ERROR))
endif
ifneq ($(FROZEN)$(SPARES),01)
  override ACCESS_ERROR := 0
endif
ifneq ($(OWN_SOURCES),)
  override FROZEN := 0
  override SPARES := 0
  override ACCESS_ERROR := 0
endif
STATUS_DIR := $(OUT)/status
SPARES_DIR := $(OUT)/spares
ACCESS_ERROR_DIR := $(OUT)/access_error
STATUS_SOURCES := $(BUILD)/status_sources
ACCESS_ERROR_SOURCES := $(BUILD)/access_error_sources
SQUARE_SOURCES := $(BUILD)/$(SQUARE_TAG)_sources
ifneq ($(OWN_SOURCES),)
  RTL_DIR := $(SQUARE_SOURCES)/rtl
  TB_DIR := $(SQUARE_SOURCES)/tb
  MODEL_DIR := $(SQUARE_SOURCES)/model
  EXTRA_BENCH_TESTS := status access_error
  LAYOUT_DIR := $(OUT)
  SIGNOFF_TOML := signoff/$(TOP)_$(SQUARE_TAG).toml
  ifeq ($(FIXES),1)
    SIGNOFF_NAME := $(TOP)-$(GRADE)-$(if $(SQUARE_DIE),square-)fixes
  else
    SIGNOFF_NAME := $(TOP)-$(GRADE)-$(subst _,-,$(subst _150,,$(SQUARE_TAG)))
  endif
else ifeq ($(FROZEN),1)
  LAYOUT_DIR := $(OUT)
  SIGNOFF_TOML := signoff/$(TOP).toml
  SIGNOFF_NAME := $(TOP)-$(GRADE)
else ifeq ($(ACCESS_ERROR),1)
  RTL_DIR := $(ACCESS_ERROR_SOURCES)/rtl
  TB_DIR := $(ACCESS_ERROR_SOURCES)/tb
  MODEL_DIR := $(ACCESS_ERROR_SOURCES)/model
  EXTRA_BENCH_TESTS := status access_error
  LAYOUT_DIR := $(ACCESS_ERROR_DIR)
  SIGNOFF_TOML := signoff/$(TOP)_access_error.toml
  SIGNOFF_NAME := $(TOP)-$(GRADE)-access-error
else
  RTL_DIR := $(STATUS_SOURCES)/rtl
  TB_DIR := $(STATUS_SOURCES)/tb
  MODEL_DIR := $(STATUS_SOURCES)/model
  EXTRA_BENCH_TESTS := status
  ifeq ($(SPARES),1)
    LAYOUT_DIR := $(SPARES_DIR)
    SIGNOFF_TOML := signoff/$(TOP)_spares.toml
    SIGNOFF_NAME := $(TOP)-$(GRADE)-spares
  else
    LAYOUT_DIR := $(STATUS_DIR)
    SIGNOFF_TOML := signoff/$(TOP)_status.toml
    SIGNOFF_NAME := $(TOP)-$(GRADE)-status
  endif
endif
FINAL_DIR := $(LAYOUT_DIR)/final
VIEWS_DIR := $(LAYOUT_DIR)/views
CHECKS_DIR := $(LAYOUT_DIR)/checks
SPARE_MAP := $(if $(OWN_SOURCES)$(filter 01,$(FROZEN)$(SPARES)),$(VIEWS_DIR)/rbs_top_spare_map.txt)
# The fix splices two spare flip-flops into the chains and writes their definition again
CHAIN_REPORT = $(if $(filter 1,$(ACCESS_ERROR)),$(ACCESS_ERROR_ECO_DIR)/scan_chains.rpt,$(PLACE_DIR)/scan_chains.rpt)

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

.PHONY: all synth floorplan place cts route observe eco final gds views picture report ci ci-place ci-targets ci-signoff ci-early ci-status ci-access-error equivalence signoff signoff-command own-checks clean FORCE

all: gds views report ci-place ci-targets equivalence

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: $(if $(OWN_SOURCES),$(SQUARE_SOURCES)/applied) FORCE
	$(call stamp,$(DESIGN_FILES) $(SDC_FILES) tools/synth.tcl,$(TOOL_VERSIONS) $(DESIGN_INCLUDES))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(DESIGN_FILES)" RTL_INCLUDES="$(DESIGN_INCLUDES)" SDC=$(SDC_FUNC) \
	  $(SYNTHESIS) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan, scan flops and power grid
# The square derivative has a floorplan script of its own.
FLOORPLAN_SCRIPT := flow/floorplan$(if $(SQUARE_DIE),_square).tcl

# Releases 2.1 and 2.2 at 120 MHz hold the east mouths of the signal-value channels to 40% density (runs/024).
MOUTH_DENSITY := $(if $(filter square_v1 square_v2,$(SQUARE_TAG)),40)
# Release 1.6 at 120 MHz holds the logic in front of the egress macros' control pins to 40% density (runs/027).
EGRESS_PIN_SCREEN := $(if $(filter fixes_120,$(SQUARE_TAG)),40)

floorplan: $(FLOORPLAN_DIR)/floorplan.odb

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(TOP).v $(SDC_FILES) flow/setup.tcl $(FLOORPLAN_SCRIPT) flow/scan.tcl flow/pdn.tcl,$(TOOL_VERSIONS) $(if $(MOUTH_DENSITY),MOUTH_DENSITY=$(MOUTH_DENSITY)) $(if $(EGRESS_PIN_SCREEN),EGRESS_PIN_SCREEN=$(EGRESS_PIN_SCREEN)))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	STAGE_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_DIR)/$(TOP).v SDC=$(SDC_FUNC) MOUTH_DENSITY=$(MOUTH_DENSITY) EGRESS_PIN_SCREEN=$(EGRESS_PIN_SCREEN) \
	  $(LAYOUT) -threads $(THREADS) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log

# Global placement with the scan chains stitched
# At 150 MHz the tree stage clocks the SRAM read registers late, so they are kept off the chain ends, where a
# scan port would see the delay as skew. The 120 MHz chains stay as signed off.
SCAN_READ_FREE_ENDS := $(if $(filter 150,$(GRADE)),1,0)

# The square derivative places its spare cell islands after the scan chains are stitched. Release 2.0 gives them
# clock leaves once the trees are built. Release 2.1 puts every spare flip-flop on its clock at placement, so that
# the tree builder balances it, and plans the TAP's test-mode reset as a buffered trunk.
# Release 1.6 takes release 2.1's islands onto the 3:2 die.
SPARE_ISLANDS := $(if $(OWN_SOURCES),1,0)
ISLAND_LEAVES := $(if $(filter 1,$(SQUARE)),1,0)
SPARE_FLOP_CLOCKS := $(if $(filter 2,$(SQUARE))$(filter 1,$(FIXES)),1,0)
TAP_RESET_TRUNK := $(SPARE_FLOP_CLOCKS)
# SPARE_CLOCK_PLANT=tied or cfg_core leaves a spare flip-flop off its clock, only to see the spare cell map's check fail.
SPARE_CLOCK_PLANT ?=
ISLAND_STAGE_FILES := $(if $(filter 1,$(SPARE_ISLANDS)),flow/islands.tcl) $(if $(filter 1,$(TAP_RESET_TRUNK)),flow/tap_reset.tcl)
ISLAND_STAGE_WORDS := $(if $(filter 1,$(SPARE_ISLANDS)),SPARE_ISLANDS=1) $(if $(filter 1,$(SPARE_FLOP_CLOCKS)),SPARE_FLOP_CLOCKS=1 TAP_RESET_TRUNK=1 $(SPARE_CLOCK_PLANT))
LEAF_STAGE_FILES := $(if $(filter 1,$(ISLAND_LEAVES)),flow/island_leaves.tcl)
# ISLAND_LEAVES_SKIP names islands left without a clock leaf, only to see the spare cell map's check fail.
ISLAND_LEAVES_SKIP ?=
LEAF_STAGE_WORDS := $(if $(ISLAND_LEAVES_SKIP),ISLAND_LEAVES_SKIP=$(ISLAND_LEAVES_SKIP))

place: $(PLACE_DIR)/place.odb

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/floorplan.odb $(SDC_FILES) flow/setup.tcl flow/place.tcl flow/scan.tcl $(ISLAND_STAGE_FILES),$(TOOL_VERSIONS) SCAN_READ_FREE_ENDS=$(SCAN_READ_FREE_ENDS) $(ISLAND_STAGE_WORDS))

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha256
	STAGE_DIR=$(PLACE_DIR) INPUT_DB=$(FLOORPLAN_DIR)/floorplan.odb SDC=$(SDC_FUNC) SCAN_READ_FREE_ENDS=$(SCAN_READ_FREE_ENDS) \
	  SPARE_ISLANDS=$(SPARE_ISLANDS) SPARE_FLOP_CLOCKS=$(SPARE_FLOP_CLOCKS) SPARE_CLOCK_PLANT=$(SPARE_CLOCK_PLANT) \
	  TAP_RESET_TRUNK=$(TAP_RESET_TRUNK) \
	  $(LAYOUT) -threads $(THREADS) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log

# Clock trees, with timing repaired at both corners
cts: $(CTS_DIR)/cts.odb

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/place.odb FORCE
	$(call stamp,$(PLACE_DIR)/place.odb $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/cts.tcl flow/read_delays.tcl $(LEAF_STAGE_FILES),$(TOOL_VERSIONS) $(ISLAND_STAGE_WORDS) $(LEAF_STAGE_WORDS))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	STAGE_DIR=$(CTS_DIR) INPUT_DB=$(PLACE_DIR)/place.odb SDC=$(SDC_FUNC) MODES="$(MODES)" SDC_DIR=constraints \
	  ISLAND_LEAVES=$(ISLAND_LEAVES) ISLAND_LEAVES_SKIP="$(ISLAND_LEAVES_SKIP)" \
	  $(LAYOUT) -threads $(THREADS) flow/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log

# Global and detailed routing, antenna repair and fill
# METAL2_RESERVE sets the share of Metal2 tracks that global routing keeps back for pin access (0.3 unless set).
# Release 2.2 at 150 MHz keeps 0.25, which clears the vertical edges beside u_value1's east side (runs/027).
METAL2_RESERVE ?= $(if $(filter square_150_v1,$(SQUARE_TAG)),0.25)

route: $(ROUTE_DIR)/route.odb

$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/cts.odb FORCE
	$(call stamp,$(CTS_DIR)/cts.odb $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/read_delays.tcl flow/route.tcl,$(TOOL_VERSIONS) $(if $(filter 1,$(FIXES)),READ_DELAYS_ON_ROUTES=1) $(if $(METAL2_RESERVE),METAL2_RESERVE=$(METAL2_RESERVE)))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha256
	STAGE_DIR=$(ROUTE_DIR) INPUT_DB=$(CTS_DIR)/cts.odb MODES="$(MODES)" SDC_DIR=constraints \
	  READ_DELAYS_ON_ROUTES=$(if $(filter 1,$(FIXES)),1,0) METAL2_RESERVE=$(METAL2_RESERVE) \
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

# Nets that the ECO routes again
# In the 150 MHz grade the router's pin patch on net3744 leaves a Metal2 notch that sign-off's routing check flags
# and the router's own check passes (runs/018). A new route of that net alone clears it.
# The square derivative and release 1.6 are laid out anew and have no such net.
ECO_REROUTE_NETS := $(if $(OWN_SOURCES),,$(if $(filter 150,$(GRADE)),net3744))

eco: $(ECO_DIR)/eco.odb

$(ECO_DIR)/inputs.sha256: $(OBSERVE_DIR)/observe.odb FORCE
	$(call stamp,$(OBSERVE_DIR)/observe.odb $(SIGNOFF_SPEFS) $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/eco.tcl,$(TOOL_VERSIONS) ECO_REROUTE_NETS=$(ECO_REROUTE_NETS))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha256
	STAGE_DIR=$(ECO_DIR) INPUT_DB=$(OBSERVE_DIR)/observe.odb MODES="$(MODES)" SDC_DIR=constraints \
	  SIGNOFF_DIR=$(SIGNOFF_DIR) SOURCE_RECORD=$(OUT)/final/source.sha256 ECO_REROUTE_NETS="$(ECO_REROUTE_NETS)" \
	  $(LAYOUT) -threads $(THREADS) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log

# STATUS ECO on the release layout
# The changes of eco/status are applied to copies of the RTL, testbench and model. The changed RTL is synthesized
# as the reference of the change and is not laid out. The ECO stage edits the release layout's final database.
STATUS_PATCHES := eco/status/rtl.patch eco/status/testbench.patch eco/status/model.patch
STATUS_DESIGN_JSON := designs/$(TOP)_status_$(GRADE).json
STATUS_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(STATUS_DESIGN_JSON)"))["files"]))')
STATUS_SYNTH_DIR := $(STATUS_DIR)/synth
STATUS_ECO_DIR := $(STATUS_DIR)/eco
FROZEN_DB := $(OUT)/final/$(TOP).odb

.PHONY: status-sources status-synth status-eco frozen-final

status-sources: $(STATUS_SOURCES)/applied

$(STATUS_SOURCES)/inputs.sha256: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) tb/rbs_tb.sv model/rbs_model.sv $(STATUS_PATCHES),)

$(STATUS_SOURCES)/applied: $(STATUS_SOURCES)/inputs.sha256
	rm -rf $(STATUS_SOURCES)/rtl $(STATUS_SOURCES)/tb $(STATUS_SOURCES)/model $@
	cp -r rtl tb model $(STATUS_SOURCES)/
	for change in $(STATUS_PATCHES); do \
	  echo "status-sources: applying $$change"; \
	  patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - -d $(STATUS_SOURCES) < $$change || { echo "status-sources: $$change does not apply"; exit 1; }; \
	done
	touch $@

status-synth: $(STATUS_SYNTH_DIR)/$(TOP).v

$(STATUS_SYNTH_DIR)/inputs.sha256: $(STATUS_SOURCES)/applied FORCE
	$(call stamp,$(STATUS_FILES) $(SDC_FILES) tools/synth.tcl,$(TOOL_VERSIONS))

$(STATUS_SYNTH_DIR)/$(TOP).v: $(STATUS_SYNTH_DIR)/inputs.sha256
	SYNTH_DIR=$(STATUS_SYNTH_DIR) RTL_FILES="$(STATUS_FILES)" RTL_INCLUDES="" SDC=$(SDC_FUNC) \
	  $(SYNTHESIS) 2>&1 | tee $(STATUS_SYNTH_DIR)/synth.log

# The simulations of the ECO read the changed copies
ifeq ($(FROZEN),0)
xprop model-cases seed-probe: $(if $(OWN_SOURCES),$(SQUARE_SOURCES),$(if $(filter 1,$(ACCESS_ERROR)),$(ACCESS_ERROR_SOURCES),$(STATUS_SOURCES)))/applied
endif

# The release layout's final stage, built as with FROZEN=1
frozen-final:
	$(MAKE) --no-print-directory final FROZEN=1

status-eco: $(STATUS_ECO_DIR)/status.odb

$(STATUS_ECO_DIR)/inputs.sha256: frozen-final FORCE
	$(call stamp,$(FROZEN_DB) $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/status_eco.tcl,$(TOOL_VERSIONS))

$(STATUS_ECO_DIR)/status.odb: $(STATUS_ECO_DIR)/inputs.sha256
	STAGE_DIR=$(STATUS_ECO_DIR) INPUT_DB=$(FROZEN_DB) MODES="$(MODES)" SDC_DIR=constraints \
	  $(LAYOUT) -threads $(THREADS) flow/status_eco.tcl 2>&1 | tee $(STATUS_ECO_DIR)/status_eco.log

# Spare cell islands on the STATUS ECO's layout
# The ECO stage places the islands in fill of the release 1.3 final database. SPARES_LEAVE_OUT names channels whose
# islands are left out, only to see the stage's distance check fail.
SPARES_ECO_DIR := $(SPARES_DIR)/eco
STATUS_FINAL_DB := $(STATUS_DIR)/final/$(TOP).odb
SPARES_LEAVE_OUT ?=

# Tie nets that the ECO routes again
# At 150 MHz the router joins a pin of spare_18_low_2 through a patch that sign-off's extraction does not join, and a
# new route of that net alone clears it (runs/021).
SPARES_REROUTE_NETS := $(if $(filter 150,$(GRADE)),spare_18_low_2)

.PHONY: status-final spares-eco

status-final:
	$(MAKE) --no-print-directory final FROZEN=0 SPARES=0

spares-eco: $(SPARES_ECO_DIR)/spares.odb

$(SPARES_ECO_DIR)/inputs.sha256: status-final FORCE
	$(call stamp,$(STATUS_FINAL_DB) $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/spares_eco.tcl,$(TOOL_VERSIONS) $(SPARES_LEAVE_OUT) $(SPARES_REROUTE_NETS))

$(SPARES_ECO_DIR)/spares.odb: $(SPARES_ECO_DIR)/inputs.sha256
	STAGE_DIR=$(SPARES_ECO_DIR) INPUT_DB=$(STATUS_FINAL_DB) MODES="$(MODES)" SDC_DIR=constraints \
	  SPARES_LEAVE_OUT="$(SPARES_LEAVE_OUT)" SPARES_REROUTE_NETS="$(SPARES_REROUTE_NETS)" \
	  $(LAYOUT) -threads $(THREADS) flow/spares_eco.tcl 2>&1 | tee $(SPARES_ECO_DIR)/spares_eco.log

# Access error fix on the spare cells of release 1.4
# The changes of eco/access_error are applied after those of eco/status. The changed RTL is synthesized as the
# reference of the fix and is not laid out. The fix stage wires spare cells of the release 1.4 final database in metal.
ACCESS_ERROR_PATCHES := $(STATUS_PATCHES) eco/access_error/rtl.patch eco/access_error/testbench.patch eco/access_error/model.patch
ACCESS_ERROR_DESIGN_JSON := designs/$(TOP)_access_error_$(GRADE).json
ACCESS_ERROR_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ACCESS_ERROR_DESIGN_JSON)"))["files"]))')
ACCESS_ERROR_SYNTH_DIR := $(ACCESS_ERROR_DIR)/synth
ACCESS_ERROR_ECO_DIR := $(ACCESS_ERROR_DIR)/eco
SPARES_FINAL_DB := $(SPARES_DIR)/final/$(TOP).odb
ACCESS_ERROR_WIRING := eco/access_error/wiring_$(GRADE).tcl
ifeq ($(ACCESS_ERROR),1)
  MBIST_IDCODE := 1B510001
endif

.PHONY: access-error-sources access-error-synth spares-final access-error-eco

access-error-sources: $(ACCESS_ERROR_SOURCES)/applied

$(ACCESS_ERROR_SOURCES)/inputs.sha256: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) tb/rbs_tb.sv model/rbs_model.sv $(ACCESS_ERROR_PATCHES),)

$(ACCESS_ERROR_SOURCES)/applied: $(ACCESS_ERROR_SOURCES)/inputs.sha256
	rm -rf $(ACCESS_ERROR_SOURCES)/rtl $(ACCESS_ERROR_SOURCES)/tb $(ACCESS_ERROR_SOURCES)/model $@
	cp -r rtl tb model $(ACCESS_ERROR_SOURCES)/
	for change in $(ACCESS_ERROR_PATCHES); do \
	  echo "access-error-sources: applying $$change"; \
	  patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - -d $(ACCESS_ERROR_SOURCES) < $$change || { echo "access-error-sources: $$change does not apply"; exit 1; }; \
	done
	touch $@

access-error-synth: $(ACCESS_ERROR_SYNTH_DIR)/$(TOP).v

$(ACCESS_ERROR_SYNTH_DIR)/inputs.sha256: $(ACCESS_ERROR_SOURCES)/applied FORCE
	$(call stamp,$(ACCESS_ERROR_FILES) $(SDC_FILES) tools/synth.tcl,$(TOOL_VERSIONS))

$(ACCESS_ERROR_SYNTH_DIR)/$(TOP).v: $(ACCESS_ERROR_SYNTH_DIR)/inputs.sha256
	SYNTH_DIR=$(ACCESS_ERROR_SYNTH_DIR) RTL_FILES="$(ACCESS_ERROR_FILES)" RTL_INCLUDES="" SDC=$(SDC_FUNC) \
	  $(SYNTHESIS) 2>&1 | tee $(ACCESS_ERROR_SYNTH_DIR)/synth.log

# The release 1.4 final stage and spare cell map, built as with ACCESS_ERROR=0
spares-final:
	$(MAKE) --no-print-directory final $(SPARES_DIR)/views/rbs_top_spare_map.txt ACCESS_ERROR=0

access-error-eco: $(ACCESS_ERROR_ECO_DIR)/access_error.odb

$(ACCESS_ERROR_ECO_DIR)/inputs.sha256: spares-final FORCE
	$(call stamp,$(SPARES_FINAL_DB) $(SPARES_DIR)/views/rbs_top_spare_map.txt $(PLACE_DIR)/scan_chains.rpt $(SDC_FILES) flow/setup.tcl flow/timing.tcl flow/access_error_eco.tcl $(ACCESS_ERROR_WIRING),$(TOOL_VERSIONS) $(ACCESS_ERROR_PLANT))

$(ACCESS_ERROR_ECO_DIR)/access_error.odb: $(ACCESS_ERROR_ECO_DIR)/inputs.sha256
	STAGE_DIR=$(ACCESS_ERROR_ECO_DIR) INPUT_DB=$(SPARES_FINAL_DB) MODES="$(MODES)" SDC_DIR=constraints \
	  WIRING=$(ACCESS_ERROR_WIRING) SPARE_MAP=$(SPARES_DIR)/views/rbs_top_spare_map.txt CHAINS=$(PLACE_DIR)/scan_chains.rpt \
	  ACCESS_ERROR_PLANT="$(ACCESS_ERROR_PLANT)" \
	  $(LAYOUT) -threads $(THREADS) flow/access_error_eco.tcl 2>&1 | tee $(ACCESS_ERROR_ECO_DIR)/access_error_eco.log

# Sources of the square derivative
# The changes of the release and grade (eco/square for release 2.0, eco/square_v1 and eco/square_150 for release 2.1)
# follow those of eco/status and eco/access_error in a copy of their own. Each is laid out from the synthesis of its
# copy, and gives its own IDCODE.
# Releases 1.6 and 2.2 put the fixes of eco/fixes ahead of their IDCODE (eco/fixes_120, eco/fixes_150, eco/square_v2
# and eco/square_150_v1).
SQUARE_PATCHES := $(ACCESS_ERROR_PATCHES) $(if $(filter 1,$(FIXES)),eco/fixes/rtl.patch) eco/$(SQUARE_TAG)/rtl.patch \
  eco/$(SQUARE_TAG)/testbench.patch
IDCODE_OF_square := 0B511001
IDCODE_OF_square_v1 := 1B511001
IDCODE_OF_square_150 := 0B512001
IDCODE_OF_fixes_120 := 2B510001
IDCODE_OF_fixes_150 := 3B510001
IDCODE_OF_square_v2 := 2B511001
IDCODE_OF_square_150_v1 := 1B512001
ifneq ($(OWN_SOURCES),)
  MBIST_IDCODE := $(IDCODE_OF_$(SQUARE_TAG))
endif

.PHONY: square-sources fixes-sources

square-sources fixes-sources: $(SQUARE_SOURCES)/applied

$(SQUARE_SOURCES)/inputs.sha256: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) tb/rbs_tb.sv model/rbs_model.sv $(SQUARE_PATCHES),)

$(SQUARE_SOURCES)/applied: $(SQUARE_SOURCES)/inputs.sha256
	rm -rf $(SQUARE_SOURCES)/rtl $(SQUARE_SOURCES)/tb $(SQUARE_SOURCES)/model $@
	cp -r rtl tb model $(SQUARE_SOURCES)/
	for change in $(SQUARE_PATCHES); do \
	  echo "square-sources: applying $$change"; \
	  patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - -d $(SQUARE_SOURCES) < $$change || { echo "square-sources: $$change does not apply"; exit 1; }; \
	done
	touch $@

# Final database, DEF, netlist, constraints and parasitics of each corner
FINAL_INPUT := $(if $(filter 1,$(FROZEN))$(OWN_SOURCES),$(ECO_DIR)/eco.odb,$(if $(filter 1,$(ACCESS_ERROR)),$(ACCESS_ERROR_ECO_DIR)/access_error.odb,$(if $(filter 1,$(SPARES)),$(SPARES_ECO_DIR)/spares.odb,$(STATUS_ECO_DIR)/status.odb)))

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

# The fix's and the derivative's copies give their own IDCODE.
$(VIEWS_DIR)/rbs_top_tap.txt: scripts/tap_map.py $(if $(OWN_SOURCES),$(SQUARE_SOURCES)/applied,$(if $(filter 1,$(ACCESS_ERROR)),$(ACCESS_ERROR_SOURCES)/applied,rtl/rbs_tap.sv rtl/rbs_pkg.sv))
	mkdir -p $(@D)
	python3 scripts/tap_map.py $(RTL_DIR)/rbs_tap.sv $(RTL_DIR)/rbs_pkg.sv $@

$(VIEWS_DIR)/mbist_results.txt: $(FINAL_DIR)/rbs_top.def $(DELAY_VIEWS) tests/mbist/rbs_mbist_tb.sv
	$(MAKE) --no-print-directory mbist MBIST_NETLIST=$(FINAL_DIR)/$(TOP).v MBIST_RESULTS=$@

$(VIEWS_DIR)/scan_results.txt: $(VIEWS_DIR)/rbs_top_scan_chains.txt $(DELAY_VIEWS) tests/scan/rbs_scan_tb.sv
	$(MAKE) --no-print-directory scan-results SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v SCAN_CHAINS=$< SCAN_RESULTS=$@

# Spare cell map of the islands, with the clock, reset, scan enable and chain nets that a fix may take
# SPARE_MAP_PLANT=gated or full lists a gated or a full clock net for one island, only to see the map's check fail.
# Where the tree stage gave the islands clock leaves, the map also requires a flip-flop on clk_core at every island
# and on clk_cfg at the islands that the stage's leaf report names.
# Where the spare flip-flops are sinks of the trees, the island stage names the clk_cfg islands, and the map gives
# each island's own leaf.
LEAF_REPORT := $(if $(filter 1,$(ISLAND_LEAVES)),$(CTS_DIR)/island_leaves.rpt,$(if $(filter 1,$(SPARE_FLOP_CLOCKS)),$(PLACE_DIR)/islands.rpt))
SPARE_MAP_CLOCKS := $(if $(LEAF_REPORT),SPARE_MAP_REQUIRE_CLOCKS=1 SPARE_MAP_OWN_CLOCKS=$(SPARE_FLOP_CLOCKS) \
  SPARE_MAP_CFG_ISLANDS="$$(sed -n 's/^clk_cfg islands: //p' $(LEAF_REPORT))")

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
# Each grade, and the square derivative, has its own picture.
PICTURE_FILE := doc/images/rbs_top_$(if $(SQUARE_DIE),square_)$(if $(filter 1,$(FIXES)),fixes_)$(GRADE)$(if $(filter square_v1,$(SQUARE_TAG)),_v1).png

picture: $(PICTURE_FILE)

# The spare cell islands are ringed and numbered.
PICTURE_MARK := $(if $(SPARE_MAP),spare_*)
PICTURE_MARKS := $(FINAL_DIR)/picture_marks.txt

# The fix's islands are ringed again in yellow, with a line for each connection that it made.
PICTURE_USED := $(if $(filter 1,$(ACCESS_ERROR)),$(ACCESS_ERROR_ECO_DIR)/used_spares.txt)
PICTURE_CONNECTIONS := $(if $(filter 1,$(ACCESS_ERROR)),$(ACCESS_ERROR_ECO_DIR)/connections.txt)

$(PICTURE_FILE): $(FINAL_DIR)/rbs_top.def flow/picture.tcl
	mkdir -p $(@D)
	INPUT_DEF=$< WIDTH=900 IMAGE=$(FINAL_DIR)/rbs_top.png MARK='$(PICTURE_MARK)' MARKS=$(PICTURE_MARKS) \
	  USED=$(PICTURE_USED) CONNECTIONS=$(PICTURE_CONNECTIONS) \
	  $(PICTURE) -threads $(THREADS) flow/picture.tcl 2>&1 | tee $(FINAL_DIR)/picture.log
	convert $(FINAL_DIR)/rbs_top.png \
	  $(if $(PICTURE_MARK),-fill none -stroke cyan -strokewidth 2 -draw "$$(grep ^circle $(PICTURE_MARKS))" \
	    -font DejaVu-Sans -fill cyan -stroke none -pointsize 11 -draw "$$(grep ^text $(PICTURE_MARKS))") \
	  $(if $(PICTURE_USED),-fill none -stroke yellow -strokewidth 2 \
	    -draw "$$(sed -n 's/^used //p' $(PICTURE_MARKS))") \
	  -colors 64 -set comment "Generated by make picture GRADE=$(GRADE)$(if $(SQUARE_DIE), SQUARE=$(SQUARE))$(if $(filter 1,$(FIXES)), FIXES=1) (flow/picture.tcl) from the final DEF" PNG8:$@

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
# Release 1.2's configuration and release 1.6's at 120 MHz serve continuous integration, and every other configuration
# adds its bench on its own copies. The benches of releases 1.2 to 2.1 end open on the misses in signoff/pending.
SIGNOFF ?= signoff
SIGNOFF_CONFIG := $(SIGNOFF_TOML) -D grade=$(GRADE)
RELEASE_CONFIG := $(if $(OWN_SOURCES),$(SIGNOFF_TOML),signoff/$(TOP).toml) -D grade=$(GRADE)
EARLY_NAME := $(if $(OWN_SOURCES),$(SIGNOFF_NAME),$(TOP)-$(GRADE))

ci-signoff:
	$(SIGNOFF) run $(RELEASE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/$(EARLY_NAME).ci

ci-early: $(PLACE_DIR)/place.odb
	$(SIGNOFF) run $(RELEASE_CONFIG) --early $(PLACE_DIR)/place.def -j $(THREADS) --out $(BUILD)/signoff/$(EARLY_NAME).early

ci-status: $(STATUS_SOURCES)/applied
	$(SIGNOFF) run signoff/$(TOP)_status.toml -D grade=$(GRADE) --only bench -j $(THREADS) --out $(BUILD)/signoff/$(TOP)-$(GRADE)-status.ci

ci-access-error: $(ACCESS_ERROR_SOURCES)/applied
	$(SIGNOFF) run signoff/$(TOP)_access_error.toml -D grade=$(GRADE) --only bench -j $(THREADS) --out $(BUILD)/signoff/$(TOP)-$(GRADE)-access-error.ci

# The bench of a square release and grade, or of release 1.6, on its own copies
ci-square: $(if $(OWN_SOURCES),$(SQUARE_SOURCES)/applied,FORCE)
	$(if $(OWN_SOURCES),,$(error ci-square needs SQUARE=1, SQUARE=2 or FIXES=1))
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only bench -j $(THREADS) --out $(BUILD)/signoff/$(SIGNOFF_NAME).ci

ci: ci-place ci-targets equivalence ci-early ci-signoff ci-status ci-access-error
	$(MAKE) --no-print-directory model-cases FROZEN=1
	$(MAKE) --no-print-directory model-cases FROZEN=0
	$(MAKE) --no-print-directory ci-place ci-targets equivalence ci-early SQUARE=1
	$(MAKE) --no-print-directory ci-square SQUARE=1
	$(MAKE) --no-print-directory ci-place ci-targets equivalence ci-early ci-square SQUARE=2 GRADE=120
	$(MAKE) --no-print-directory ci-place ci-targets equivalence ci-early ci-square SQUARE=2 GRADE=150
	$(MAKE) --no-print-directory ci-place ci-targets equivalence ci-early ci-signoff FIXES=1 GRADE=120
	$(MAKE) --no-print-directory ci-place ci-targets equivalence ci-early ci-square FIXES=1 GRADE=150
	$(MAKE) --no-print-directory ci-place ci-targets equivalence ci-early ci-square SQUARE=2 FIXES=1 GRADE=120
	$(MAKE) --no-print-directory ci-place ci-targets equivalence ci-early ci-square SQUARE=2 FIXES=1 GRADE=150
	$(MAKE) --no-print-directory faults-dry

# Every fault patch of every faults file against the current files
# A patch of the release files is planted in a copy and each configuration's patches must still apply on top, so a
# change of rtl/, tb/, model/ or an ECO patch that moves a fault's context fails here rather than in a sign-off run.
faults-dry:
	python3 scripts/faults_dry.py --work $(BUILD)/faults_dry

.PHONY: faults-dry

# Whole sign-off of the final layout and the project's own checks on it
# The sign-off command and the own checks run side by side, each into a log of its own. Every check runs, and the
# target fails if any one failed. SIGNOFF_FLAGS passes --record or --release to the sign-off command.
# The ECO's layout adds the capture of its own cells
FINAL_CHECKS := xprop scan scan-capture $(if $(OWN_SOURCES),,$(if $(filter 0,$(FROZEN)),scan-capture-cells)) mbist clock-report topmetal2
# The fix's capture check takes its used spares, the IDCODE gate among them
ifeq ($(ACCESS_ERROR),1)
  CAPTURE_ELSEWHERE := tests/cases/access_error_elsewhere_$(GRADE).txt
  CAPTURE_CELLS := ^($(shell grep -oE '^(connect|splice) spare_[0-9]+_[a-z0-9]+_[0-9]+' $(ACCESS_ERROR_WIRING) | cut -d ' ' -f 2 | sort -u | paste -sd '|'))$$
endif
SIGNOFF_FLAGS ?=
SIGNOFF_LOG := $(BUILD)/signoff/$(SIGNOFF_NAME).log
CHECKS_LOG := $(CHECKS_DIR)/own_checks.log

signoff: gds views $(if $(OWN_SOURCES),,$(if $(filter 0,$(FROZEN)),$(if $(filter 1,$(ACCESS_ERROR)),access-error-synth,status-synth)))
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
