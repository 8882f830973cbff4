# =============================================================================
# Makefile    Monoceros-RAST build, bench and flow targets
# =============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/monoceros_rast.toml
PYTHON  ?= python3
THREADS ?= 8

.PHONY: all cases bench check-cases clean

all: place

# -----------------------------------------------------------------------------
# Test cases from the reference model
# -----------------------------------------------------------------------------

cases:
	$(PYTHON) model/scenes.py --out tests/cases

check-cases:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/scenes.py --out build/cases
	diff -r -q -x README.rst tests/cases build/cases

# -----------------------------------------------------------------------------
# Bench through the sign-off command
# -----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

include flow/flow.mk

# -----------------------------------------------------------------------------
# Sign-off and own checks
# -----------------------------------------------------------------------------

VIEWS := $(FLOW_BUILD)/views

.PHONY: signoff signoff-run check-reset-x check-scan check-routed check-density check-tm2 own-checks

# Everything from a clean checkout to GDS and the views, the whole sign-off
# run and the own checks. Each part runs even if an earlier one fails.
signoff: final
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-run:
	signoff run $(CONFIG) -D flow=$(FLOW_BUILD) --out build/signoff/full -j $(THREADS)

own-checks:
	status=0; \
	for check in check-reset-x check-scan check-routed check-density check-tm2; do \
	    $(MAKE) $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

check-reset-x:
	scripts/check_reset_x.sh

check-scan: $(FLOW_BUILD)/final.odb
	$(PYTHON) scripts/scan_flush.py $(VIEWS)/monoceros_rast.v \
	    --report $(FLOW_BUILD)/reports/scan_chains.rpt --out build/scan_flush

check-routed: $(FLOW_BUILD)/final.odb
	CHECK_ODB=$(FLOW_BUILD)/final.odb $(OPENROAD) -exit -no_init \
	    -log $(FLOW_LOGS)/check_routed.log scripts/check_floorplan.tcl

# Reads the current files of the last whole sign-off run
check-density: $(FLOW_BUILD)/final.odb
	$(PYTHON) scripts/check_current_density.py $(FLOW_BUILD)/final.odb --ir build/signoff/full/ir

check-tm2: $(FLOW_BUILD)/final.odb
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FLOW_BUILD)/final.gds monoceros_rast

clean:
	rm -rf build/*
