# ==============================================================================
# flow.mk    Flow rules from synthesis to the hand-off views
# ==============================================================================

FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= $(if $(THREADS),$(THREADS),8)
FLOW_LOGS    := $(FLOW_BUILD)/logs

OPENROAD ?= openroad
PYTHON_EXE ?= python3
YOSYS    ?= yosys
SIGNOFF  ?= signoff

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

FLOW_LIBRARY := flow/settings.tcl flow/lib/design.tcl flow/lib/report.tcl flow/lib/scan.tcl \
                flow/lib/ties.tcl flow/lib/spare.tcl
CONSTRAINTS  := $(wildcard constraints/*.sdc constraints/*.tcl)

export FLOW_BUILD RTL_FILES

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the hashes of a stage's input files and of the stamp of the
# stage before it, without their paths. It is rewritten only when a hash
# changes, so a stage reruns when its inputs change in content, whatever
# their dates, and a build made from another checkout or with another
# FLOW_BUILD is taken as it stands.
define flow_stamp
	@mkdir -p $(FLOW_LOGS)
	@for input in $(1); do sha256sum < $$input || exit 1; done > $@.new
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

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.stamp flow-inputs
	$(call flow_stamp,$< flow/cts.tcl flow/lib/clock.tcl $(FLOW_LIBRARY) $(CONSTRAINTS))

$(FLOW_BUILD)/groute.stamp: $(FLOW_BUILD)/cts.stamp flow-inputs
	$(call flow_stamp,$< flow/groute.tcl $(FLOW_LIBRARY))

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/groute.stamp flow-inputs
	$(call flow_stamp,$< flow/route.tcl $(FLOW_LIBRARY))

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/route.stamp flow-inputs
	$(call flow_stamp,$< flow/eco.tcl flow/extract.tcl flow/lib/parasitics.tcl flow/flow.mk $(FLOW_LIBRARY))

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/eco.stamp flow-inputs
	$(call flow_stamp,$< flow/final.tcl flow/stream.py flow/views.tcl flow/lib/parasitics.tcl $(FLOW_LIBRARY))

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

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp $(FLOW_BUILD)/place.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/cts.log flow/cts.tcl

$(FLOW_BUILD)/groute.odb: $(FLOW_BUILD)/groute.stamp $(FLOW_BUILD)/cts.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/groute.log flow/groute.tcl

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.stamp $(FLOW_BUILD)/groute.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/route.log flow/route.tcl

# Three rounds, each on the extraction of the database before it. A later
# round with nothing to mend passes its database on unchanged.
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.stamp $(FLOW_BUILD)/route.odb
	EXTRACT_STAGE=route $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/extract.log flow/extract.tcl
	ECO_ROUND=1 ECO_FROM=route ECO_TO=eco1 $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/eco1.log flow/eco.tcl
	EXTRACT_STAGE=eco1 $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/extract_eco1.log flow/extract.tcl
	ECO_ROUND=2 ECO_FROM=eco1 ECO_TO=eco2 $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/eco2.log flow/eco.tcl
	EXTRACT_STAGE=eco2 $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/extract_eco2.log flow/extract.tcl
	ECO_ROUND=3 ECO_FROM=eco2 ECO_TO=eco $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/eco.log flow/eco.tcl

# The final database, its netlists and parasitics, the GDS and every view
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.stamp $(FLOW_BUILD)/eco.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/final.log flow/final.tcl
	$(PYTHON_EXE) flow/stream.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds monoceros_rast \
	    > $(FLOW_LOGS)/stream.log
	for view in lef sdc_func sdc_shift lib_slow lib_typ lib_fast; do \
	    VIEW=$$view $(OPENROAD) -exit -no_init -log $(FLOW_LOGS)/view_$$view.log flow/views.tcl || exit 1; \
	done
	cp $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/views/monoceros_rast.gds

.PHONY: synth floorplan pdn place cts groute route eco final
synth:     $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn:       $(FLOW_BUILD)/pdn.odb
place:     $(FLOW_BUILD)/place.odb
cts:       $(FLOW_BUILD)/cts.odb
groute:    $(FLOW_BUILD)/groute.odb
route:     $(FLOW_BUILD)/route.odb
eco:       $(FLOW_BUILD)/eco.odb
final:     $(FLOW_BUILD)/final.odb

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

.PHONY: early check-floorplan check-floorplan-fault place-congestion grid-estimate place-picture final-picture

early: $(FLOW_BUILD)/place.odb
	$(SIGNOFF) run signoff/monoceros_rast.toml --early $(FLOW_BUILD)/place.odb --out build/signoff/early -j $(FLOW_THREADS)

check-floorplan: $(FLOW_BUILD)/place.odb
	CHECK_ODB=$(FLOW_BUILD)/place.odb $(OPENROAD) -exit -no_init \
	    -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# The same check on a copy with one lane cell moved, which must fail
check-floorplan-fault: $(FLOW_BUILD)/place.odb
	OPENROAD=$(OPENROAD) scripts/check_floorplan_fault.sh $(FLOW_BUILD)/place.odb

# Global routing of the placed design, for congestion and overflow only
place-congestion: $(FLOW_BUILD)/place.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/congestion.log flow/congestion.tcl

# Static drop and current of the grid at the design power estimate
grid-estimate: $(FLOW_BUILD)/place.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/grid_estimate.log flow/grid_estimate.tcl

# Needs Xvfb (Debian package xvfb)
place-picture: $(FLOW_BUILD)/place.odb
	xvfb-run -a $(OPENROAD) -gui -no_init -log $(FLOW_LOGS)/picture.log flow/picture.tcl

final-picture: $(FLOW_BUILD)/final.odb
	PICTURE_STAGE=final xvfb-run -a $(OPENROAD) -gui -no_init -log $(FLOW_LOGS)/picture.log flow/picture.tcl
