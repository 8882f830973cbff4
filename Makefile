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
	$(PYTHON) model/mbist_cases.py --out tests/cases

check-cases:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/scenes.py --out build/cases
	$(PYTHON) model/mbist_cases.py --out build/cases
	diff -r -q -x README.rst -x extra_drc tests/cases build/cases

# -----------------------------------------------------------------------------
# Bench through the sign-off command
# -----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

include flow/flow.mk
include flow/eco_metal.mk

# -----------------------------------------------------------------------------
# Sign-off and own checks
# -----------------------------------------------------------------------------

VIEWS := $(FLOW_BUILD)/views

.PHONY: signoff signoff-run check-reset-x check-lane-busy check-scan check-routed check-sram-clocks check-density check-tm2 own-checks
.PHONY: check-sram-clocks-fault
.PHONY: prove-mutants report-cells

# Everything from a clean checkout to GDS and the views, the whole sign-off
# run, the derated timing models and their check, and the own checks. The
# models are written and checked beside the sign-off run (a few GB of flat
# timing sessions); their output goes to build/signoff-model.log. Each part
# runs even if an earlier one fails.
signoff: final
	status=0; \
	$(MAKE) signoff-model > build/signoff-model.log 2>&1 & model=$$!; \
	$(MAKE) signoff-run || status=1; \
	wait $$model || { echo "timing models FAILED"; status=1; }; \
	echo "--- build/signoff-model.log"; tail -n 40 build/signoff-model.log; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Jobs of the sign-off run; the flow's THREADS stay pinned at 8. A release
# run passes SIGNOFF_FLAGS=--release, so that nothing may stay open.
SIGNOFF_JOBS  ?= 12
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -D flow=$(FLOW_BUILD) --out build/signoff/full -j $(SIGNOFF_JOBS)

# The derated models from the views as built, then their check
.PHONY: signoff-model
signoff-model:
	$(MAKE) views-ocv
	$(MAKE) check-timing-model

own-checks:
	status=0; \
	for check in check-reset-x check-lane-busy check-scan check-routed check-sram-clocks check-density check-tm2 check-spares; do \
	    $(MAKE) $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

check-reset-x:
	scripts/check_reset_x.sh

# Each lane's accumulator and sweep activity in the power window, measured by
# a probed build of the bench
check-lane-busy:
	tb/check_lane_busy.sh

check-scan: $(FLOW_BUILD)/final.odb
	$(PYTHON) scripts/scan_flush.py $(VIEWS)/monoceros_rast.v \
	    --report $(FLOW_BUILD)/reports/scan_chains.rpt --out build/scan_flush

check-routed: $(FLOW_BUILD)/final.odb
	CHECK_ODB=$(FLOW_BUILD)/final.odb $(OPENROAD) -exit -no_init \
	    -log $(FLOW_LOGS)/check_routed.log scripts/check_floorplan.tcl

# Both clock pins of every SRAM port at each corner, with the extraction
check-sram-clocks: $(FLOW_BUILD)/final.odb
	OPENROAD=$(OPENROAD) scripts/check_sram_clocks.sh

# The same check on copies of a routed build, about three minutes: both pins
# of each port on one net must pass; a pin one buffer up the tree, a pin on
# no net, a missing file and a stray line must fail. Never rebuilds it.
SRAM_CLOCK_FAULT_BUILD ?= $(FLOW_BUILD)
check-sram-clocks-fault:
	OPENROAD=$(OPENROAD) scripts/check_sram_clocks_fault.sh $(SRAM_CLOCK_FAULT_BUILD)

# Reads the current files of the last whole sign-off run
check-density: $(FLOW_BUILD)/final.odb
	$(PYTHON) scripts/check_current_density.py $(FLOW_BUILD)/final.odb --ir build/signoff/full/ir

check-tm2: $(FLOW_BUILD)/final.odb
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FLOW_BUILD)/final.gds monoceros_rast

# Power density beside the keep-out and at the die's densest places, from
# the last whole sign-off run's instance power on the final database. Reads
# both as they stand and never rebuilds them.
POWER_DENSITY_POWER ?= build/signoff/full/power/instances.tsv
.PHONY: report-power-density
report-power-density:
	test -f $(FLOW_BUILD)/final.odb || { echo "report-power-density: no $(FLOW_BUILD)/final.odb"; exit 1; }
	REPORT_ODB=$(FLOW_BUILD)/final.odb REPORT_POWER=$(POWER_DENSITY_POWER) $(OPENROAD) -exit -no_init \
	    -log $(FLOW_LOGS)/power_density.log scripts/report_power_density.tcl

# The same report as an estimate on an earlier stage's database, such as a
# floorplan trial's clock tree, with a finished run's instance power: cells
# that the later stages added are left out and counted.
POWER_DENSITY_STAGE ?= cts
.PHONY: estimate-power-density
estimate-power-density:
	test -f $(FLOW_BUILD)/$(POWER_DENSITY_STAGE).odb || { echo "estimate-power-density: no $(FLOW_BUILD)/$(POWER_DENSITY_STAGE).odb"; exit 1; }
	REPORT_MISSING=estimate REPORT_ODB=$(FLOW_BUILD)/$(POWER_DENSITY_STAGE).odb REPORT_POWER=$(POWER_DENSITY_POWER) \
	    $(OPENROAD) -exit -no_init -log $(FLOW_LOGS)/power_density_estimate.log scripts/report_power_density.tcl

# Spare groups, shared ties, revision ties and the edge SRAMs' write
# registers of the final database. The spare report also writes the group
# table that doc-spares turns into the datasheet's table.
SPARES_OUT ?= build/spares
.PHONY: check-spares check-spares-fault doc-spares
check-spares: $(FLOW_BUILD)/final.odb
	mkdir -p $(SPARES_OUT)
	status=0; \
	REPORT_ODB=$(FLOW_BUILD)/final.odb REPORT_FILE=$(SPARES_OUT)/spares.rpt $(OPENROAD) -exit -no_init \
	    -log $(FLOW_LOGS)/check_spares.log scripts/report_spares.tcl || status=1; \
	REPORT_ODB=$(FLOW_BUILD)/final.odb REPORT_FILE=$(SPARES_OUT)/edge_writes.rpt $(OPENROAD) -exit -no_init \
	    -log $(FLOW_LOGS)/check_edge_writes.log scripts/report_edge_writes.tcl || status=1; \
	exit $$status

# Both reports on broken copies of a database, about five minutes on a
# routed one: no group in u_merge, a floating spare input, a tie load moved
# 100 um, the edge data registers cut off. Never rebuilds it.
SPARES_FAULT_ODB ?= $(FLOW_BUILD)/final.odb
check-spares-fault:
	OPENROAD=$(OPENROAD) SPARES_FAULT_OUT=build/spares_fault scripts/report_spares_fault.sh $(SPARES_FAULT_ODB)

# From the group table of the last check-spares, without touching the
# flow; DOC_SPARES_RUN names the run that built the final database
DOC_SPARES_RUN ?=
doc-spares:
	$(PYTHON) scripts/spare_table.py $(SPARES_OUT)/spares.tsv --run "$(DOC_SPARES_RUN)" --out doc/integration_spares.rst

# Memory test power over its window at the fast corner, then drop and current
# density at 1.25 times that power. It reads a routed build and never
# rebuilds it; TEST_POWER_STAGE=eco1 judges an ECO round's database.
.PHONY: test-power
TEST_POWER_STAGE ?= final
TEST_POWER_JOBS  ?= 8
TEST_POWER_OUT   := build/signoff/test_power
test-power:
	signoff run signoff/monoceros_rast_test_power.toml -D flow=$(FLOW_BUILD) -D stage=$(TEST_POWER_STAGE) \
	    --only power,ir --out $(TEST_POWER_OUT) -j $(TEST_POWER_JOBS)
	$(PYTHON) scripts/check_current_density.py $(FLOW_BUILD)/$(TEST_POWER_STAGE).odb --ir $(TEST_POWER_OUT)/ir

# The test power configuration repeats the locked limits beside its own
# [power]: each value must equal the limits file's, and a changed copy fail.
.PHONY: check-test-power-config
check-test-power-config:
	$(PYTHON) scripts/check_test_power_config.py
	$(PYTHON) scripts/check_test_power_config.py --self-test

.PHONY: check-timing-model doc-pins

# Liberty models whose input constraints carry the OCV derates, written
# beside the flow's models from the views as built (never rebuilds them)
.PHONY: views-ocv
views-ocv:
	test -f $(VIEWS)/monoceros_rast_slow.lib
	$(PYTHON) scripts/derate_timing_model.py --build $(FLOW_BUILD) --out build/integration/derate

# Liberty models against the flat netlist at each corner: by default the
# derated models of views-ocv. MODEL_PLAIN=1 checks the flow's models, which
# carry no OCV and fail by up to about 0.2 ns at the slow corner; MODEL_OCV=0
# and MODEL_FAULT=edited_arc or slow_as_fast give the other fail tests.
MODEL_SUFFIX := $(if $(MODEL_PLAIN),,_ocv)
check-timing-model:
	test -f $(VIEWS)/monoceros_rast_slow$(MODEL_SUFFIX).lib
	MODEL_BUILD=$(FLOW_BUILD) MODEL_LIB_SLOW=$(VIEWS)/monoceros_rast_slow$(MODEL_SUFFIX).lib \
	    MODEL_LIB_TYP=$(VIEWS)/monoceros_rast_typ$(MODEL_SUFFIX).lib \
	    MODEL_LIB_FAST=$(VIEWS)/monoceros_rast_fast$(MODEL_SUFFIX).lib \
	    sta -no_init -no_splash -exit scripts/check_timing_model.tcl

# Pin and tap tables of the integration datasheet, with the tap currents of
# the last whole sign-off run
DOC_PINS_IR      ?= build/signoff/full/ir
DOC_PINS_IR_NAME ?=
doc-pins: $(FLOW_BUILD)/final.odb
	$(PYTHON) scripts/pin_table.py $(VIEWS)/monoceros_rast.lef --ir $(DOC_PINS_IR) \
	    $(if $(DOC_PINS_IR_NAME),--ir-name "$(DOC_PINS_IR_NAME)") --out doc/integration_pins.rst

# The kit's DRC deck with its extra rules on the final GDS, outside the
# sign-off run, and its markers by rule and cell. Density is left to the
# chip, which draws the fill. Markers inside the kit's SRAM layouts are
# listed as open; any other marker fails. Both parts read the GDS as built
# and never rebuild it.
#   extra-drc-tables   the deck's 37 tables through the kit's runner, three
#                      at a time (about two hours on this die)
#   extra-drc-maximal  the deck of extra rules (sg13g2_maximal), which on the
#                      whole die runs on one core for an estimated ten hours,
#                      in 4 x 2 tiles with a 60 um halo (about two hours)
EXTRA_DRC_OUT   ?= build/extra_drc
EXTRA_DRC_PARTS ?= 3
EXTRA_DRC_CORES ?= 0-5
EXTRA_DRC_TILES ?= --cols 4 --rows 2 --jobs 8
KIT_DRC         := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_CELLS       := --kit-cell RM_IHPSG13_1P_512x64_c2_bm_bist --kit-cell RM_IHPSG13_2P_512x32_c2_bm_bist
.PHONY: extra-drc extra-drc-tables extra-drc-maximal check-extra-drc-fault
extra-drc:
	status=0; \
	$(MAKE) extra-drc-tables || status=1; \
	$(MAKE) extra-drc-maximal || status=1; \
	exit $$status

extra-drc-tables:
	test -f $(FLOW_BUILD)/final.gds
	rm -rf $(EXTRA_DRC_OUT)/tables && mkdir -p $(EXTRA_DRC_OUT)/tables
	taskset -c $(EXTRA_DRC_CORES) python3 $(KIT_DRC) --path=$(abspath $(FLOW_BUILD))/final.gds \
	    --topcell=monoceros_rast --run_dir=$(abspath $(EXTRA_DRC_OUT))/tables --mp=$(EXTRA_DRC_PARTS) \
	    --no_density --disable_extra_rules > $(EXTRA_DRC_OUT)/tables/run.out 2>&1 || true
	$(PYTHON_EXE) scripts/extra_drc_summary.py $(EXTRA_DRC_OUT)/tables $(KIT_CELLS) \
	    --gds $(FLOW_BUILD)/final.gds --report $(EXTRA_DRC_OUT)/tables/summary.rpt

extra-drc-maximal:
	test -f $(FLOW_BUILD)/final.gds
	$(PYTHON_EXE) scripts/extra_drc_tiles.py $(FLOW_BUILD)/final.gds --out $(EXTRA_DRC_OUT)/maximal \
	    $(EXTRA_DRC_TILES) --verbose $(KIT_CELLS)

# Each kit SRAM alone, placed once in an empty top in each orientation that
# the block gives it, through the same tables and deck of extra rules, so that
# a marker of the kit's layout shows without the block around it (about
# twelve minutes on twelve cores, the four layouts side by side). Judge only with the kit
# cells named, as for the block.
SRAM_ALONE_OUT := build/extra_drc_sram
SRAM_ALONE     := 1P_512x64:R0 1P_512x64:MX 2P_512x32:R0 2P_512x32:MX
.PHONY: extra-drc-sram
extra-drc-sram:
	rm -rf $(SRAM_ALONE_OUT) && mkdir -p $(SRAM_ALONE_OUT)
	for case in $(SRAM_ALONE); do \
	    macro=RM_IHPSG13_$${case%%:*}_c2_bm_bist; name=$${case%%:*}_$${case##*:}; \
	    $(PYTHON_EXE) scripts/extra_drc_sram_alone.py $$macro $${case##*:} $(SRAM_ALONE_OUT)/$$name.gds || exit 2; \
	done
	status=0; \
	for case in $(SRAM_ALONE); do \
	    name=$${case%%:*}_$${case##*:}; \
	    ( mkdir -p $(SRAM_ALONE_OUT)/$$name/tables; \
	      python3 $(KIT_DRC) --path=$(abspath $(SRAM_ALONE_OUT))/$$name.gds --topcell=sram_alone \
	          --run_dir=$(abspath $(SRAM_ALONE_OUT))/$$name/tables --mp=2 --no_density --disable_extra_rules \
	          > $(SRAM_ALONE_OUT)/$$name/tables/run.out 2>&1; \
	      $(PYTHON_EXE) scripts/extra_drc_summary.py $(SRAM_ALONE_OUT)/$$name/tables $(KIT_CELLS) \
	          --gds $(SRAM_ALONE_OUT)/$$name.gds --report $(SRAM_ALONE_OUT)/$$name/tables/summary.rpt \
	          > /dev/null ) & \
	    ( $(PYTHON_EXE) scripts/extra_drc_tiles.py $(SRAM_ALONE_OUT)/$$name.gds --top sram_alone \
	          --out $(SRAM_ALONE_OUT)/$$name/maximal --cols 1 --rows 1 --halo 0 --jobs 1 $(KIT_CELLS) \
	          > /dev/null ) & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for case in $(SRAM_ALONE); do \
	    name=$${case%%:*}_$${case##*:}; \
	    echo "== $$name, tables"; tail -n +2 $(SRAM_ALONE_OUT)/$$name/tables/summary.rpt || status=2; \
	    echo "== $$name, deck of extra rules"; grep -A100 "^rule" $(SRAM_ALONE_OUT)/$$name/maximal/summary.rpt || status=2; \
	done; \
	exit $$status

# The summary fails on a marker in the block's own cell and on a run that
# did not end, and passes a marker in a kit cell (tests/cases/extra_drc).
# The tiled run does the same on small layouts that
# scripts/extra_drc_tiles_case.py writes, counts a marker of a cell at each
# of its placements, fails on the block's own drawing over a kit cell, and
# fails on a tile that times out.
TILES_CASES := build/extra_drc_tiles_cases
TILES_RUN   := $(PYTHON_EXE) scripts/extra_drc_tiles.py --top case_top --cols 2 --rows 1 --halo 20 --jobs 2 $(KIT_CELLS)
check-extra-drc-fault:
	$(PYTHON) scripts/extra_drc_summary.py tests/cases/extra_drc/kit $(KIT_CELLS)
	status=0; $(PYTHON) scripts/extra_drc_summary.py tests/cases/extra_drc/block $(KIT_CELLS) || status=$$?; \
	    test $$status -eq 1 || { echo "summary gave $$status on a block marker, 1 expected"; exit 1; }
	status=0; $(PYTHON) scripts/extra_drc_summary.py tests/cases/extra_drc/unfinished $(KIT_CELLS) || status=$$?; \
	    test $$status -eq 2 || { echo "summary gave $$status on an unfinished run, 2 expected"; exit 1; }
	rm -rf $(TILES_CASES) && mkdir -p $(TILES_CASES)
	$(PYTHON_EXE) scripts/extra_drc_tiles_case.py kit $(TILES_CASES)/kit.gds
	$(PYTHON_EXE) scripts/extra_drc_tiles_case.py block $(TILES_CASES)/block.gds
	$(PYTHON_EXE) scripts/extra_drc_tiles_case.py over $(TILES_CASES)/over.gds
	$(PYTHON_EXE) scripts/extra_drc_tiles_case.py many $(TILES_CASES)/many.gds
	$(TILES_RUN) $(TILES_CASES)/kit.gds --out $(TILES_CASES)/kit
	grep -q "markers: 0 in the block's own drawing, 1 inside kit cells" $(TILES_CASES)/kit/summary.rpt
	status=0; $(TILES_RUN) $(TILES_CASES)/block.gds --out $(TILES_CASES)/block || status=$$?; \
	    test $$status -eq 1 || { echo "tiled run gave $$status on a block marker, 1 expected"; exit 1; }
	grep -q "markers: 1 in the block's own drawing, 0 inside kit cells" $(TILES_CASES)/block/summary.rpt
	status=0; $(TILES_RUN) $(TILES_CASES)/over.gds --out $(TILES_CASES)/over || status=$$?; \
	    test $$status -eq 1 || { echo "tiled run gave $$status on a marker over a kit cell, 1 expected"; exit 1; }
	grep -q "block, over RM_IHPSG13_1P_512x64_c2_bm_bist" $(TILES_CASES)/over/summary.rpt
	status=0; $(TILES_RUN) $(TILES_CASES)/many.gds --out $(TILES_CASES)/many || status=$$?; \
	    test $$status -eq 1 || { echo "tiled run gave $$status on a cell placed three times, 1 expected"; exit 1; }
	grep -q "markers: 3 in the block's own drawing, 0 inside kit cells" $(TILES_CASES)/many/summary.rpt
	status=0; $(TILES_RUN) $(TILES_CASES)/block.gds --out $(TILES_CASES)/flat --flat || status=$$?; \
	    test $$status -eq 1 || { echo "flat tiled run gave $$status on a block marker, 1 expected"; exit 1; }
	grep -q "markers: 1 in the block's own drawing, 0 inside kit cells" $(TILES_CASES)/flat/summary.rpt
	grep -q "one core each, flat mode" $(TILES_CASES)/flat/summary.rpt
	status=0; $(TILES_RUN) $(TILES_CASES)/block.gds --out $(TILES_CASES)/timeout --timeout 2 || status=$$?; \
	    test $$status -eq 2 || { echo "tiled run gave $$status on a timed-out tile, 2 expected"; exit 1; }
	@echo "check-extra-drc-fault: the summary and the tiled run failed on every bad input"

# Outside CI and the own checks. PROVE_OPTIONS=--mutant=wrong_constant or
# --mutant=wrong_reset gives a mutation that must fail. So does mutant 14
# with --free-scan-mode, which drops its assumption of scan_mode at 0.
PROVE_OUT ?= build/prove_mutants
prove-mutants:
	$(PYTHON) scripts/prove_mutants.py --out $(PROVE_OUT) $(PROVE_OPTIONS)

# Reads the databases already built and fails on a cell of no kind.
# CELLS_DROP=tie takes out one kind's rules.
CELLS_OUT ?= build/cells
report-cells:
	mkdir -p $(CELLS_OUT)
	CELLS_NETLIST=$(FLOW_BUILD)/synth.v \
	CELLS_ODB="$(foreach stage,place cts groute route final,$(FLOW_BUILD)/$(stage).odb)" \
	CELLS_REPORT=$(CELLS_OUT)/cells.rpt \
	    $(OPENROAD) -exit -no_init -log $(CELLS_OUT)/report_cells.log scripts/report_cells.tcl

clean:
	rm -rf build/*
