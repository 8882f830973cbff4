# ==============================================================================
# flow.mk    Flow rules from synthesis to placement
# ==============================================================================

FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= $(if $(THREADS),$(THREADS),8)
FLOW_LOGS    := $(FLOW_BUILD)/logs

OPENROAD ?= openroad
YOSYS    ?= yosys
SIGNOFF  ?= signoff

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

FLOW_LIBRARY := flow/settings.tcl $(wildcard flow/lib/*.tcl)
CONSTRAINTS  := $(wildcard constraints/*.sdc constraints/*.tcl)

export FLOW_BUILD RTL_FILES

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the hash of a stage's input files and of the stamp of the
# stage before it. It is rewritten only when that hash changes, so a stage
# reruns when its inputs change in content, whatever their dates.
define flow_stamp
	@mkdir -p $(FLOW_LOGS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-inputs
flow-inputs:

$(FLOW_BUILD)/synth.stamp: flow-inputs
	$(call flow_stamp,$(sort $(RTL_FILES)) flow/synth.tcl flow/settings.tcl)

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.stamp flow-inputs
	$(call flow_stamp,$< flow/floorplan.tcl $(FLOW_LIBRARY) $(CONSTRAINTS))

$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/floorplan.stamp flow-inputs
	$(call flow_stamp,$< flow/pdn.tcl $(FLOW_LIBRARY))

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/pdn.stamp flow-inputs
	$(call flow_stamp,$< flow/place.tcl $(FLOW_LIBRARY) $(CONSTRAINTS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	$(YOSYS) -q -c flow/synth.tcl -l $(FLOW_LOGS)/synth.log

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp $(FLOW_BUILD)/synth.v
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.stamp $(FLOW_BUILD)/floorplan.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/pdn.log flow/pdn.tcl

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.stamp $(FLOW_BUILD)/pdn.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/place.log flow/place.tcl

.PHONY: synth floorplan pdn place
synth:     $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn:       $(FLOW_BUILD)/pdn.odb
place:     $(FLOW_BUILD)/place.odb

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

.PHONY: early check-floorplan place-congestion grid-estimate place-picture

early: $(FLOW_BUILD)/place.odb
	$(SIGNOFF) run signoff/monoceros_rast.toml --early $(FLOW_BUILD)/place.odb --out build/signoff/early -j $(FLOW_THREADS)

check-floorplan: $(FLOW_BUILD)/place.odb
	CHECK_ODB=$(FLOW_BUILD)/place.odb $(OPENROAD) -exit -no_init \
	    -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# Global routing of the placed design, for congestion and overflow only
place-congestion: $(FLOW_BUILD)/place.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/congestion.log flow/congestion.tcl

# Static drop and current of the grid at the design power estimate
grid-estimate: $(FLOW_BUILD)/place.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/grid_estimate.log flow/grid_estimate.tcl

# Needs Xvfb (Debian package xvfb)
place-picture: $(FLOW_BUILD)/place.odb
	xvfb-run -a $(OPENROAD) -gui -no_init -log $(FLOW_LOGS)/picture.log flow/picture.tcl
