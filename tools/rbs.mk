# Tool commands and versions

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
OPENROAD ?= openroad

# Versions that the flow was brought up with
GATESYN_VERSION := 0.19.0
LAYPNR_VERSION := 0.25.0
EQCHECK_VERSION := 0.14.0
POPPY_VERSION := 2026-12-14

# Versions found now, which enter the content stamps of the stages
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1; $(EQCHECK) --version 2>&1 | head -1)

# Commands of the stages
SYNTHESIS = $(GATESYN) tools/synth.tcl
LAYOUT = $(LAYPNR) -exit -no_init
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) bash $(EQUIVALENCE_SCRIPT)

# Check that the tools are the versions named above
tool-versions:
	@echo "synthesis: $$($(GATESYN) --version 2>&1 | head -1)"
	@echo "layout: $$($(LAYPNR) -version 2>&1 | head -1)"
	@echo "equivalence: $$($(EQCHECK) --version 2>&1 | head -1)"
	@echo "simulation: $$($(POPPY) --version 2>&1 | head -1)"
	@$(GATESYN) --version 2>&1 | grep -q ' $(GATESYN_VERSION) ' || { echo "synthesis is not $(GATESYN_VERSION)"; exit 1; }
	@$(LAYPNR) -version 2>&1 | grep -q '^$(LAYPNR_VERSION) ' || { echo "layout is not $(LAYPNR_VERSION)"; exit 1; }
	@$(EQCHECK) --version 2>&1 | grep -q ' $(EQCHECK_VERSION) ' || { echo "equivalence is not $(EQCHECK_VERSION)"; exit 1; }

.PHONY: tool-versions
