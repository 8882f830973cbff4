# ==============================================================================
# eco_metal.mk    Metal-only ECO on a finished database
# ==============================================================================

# A change folder holds changes.tcl, the netlist change on spare cells, and
# may hold rtl.patch, which is applied to a copy of rtl/. The start database
# is read and never rebuilt, so no flow stage is a prerequisite here.
ECO_CHANGE  ?= eco/rehearsal
ECO_START   ?= build/flow/final.odb
ECO_BUILD   ?= build/eco_metal/$(notdir $(ECO_CHANGE))
ECO_THREADS ?= 4
ECO_ROUNDS  ?= 3

# Bench defines of the changed design: the metal revision that the bench
# must read in METAL_REV, in decimal (0xFF in the rehearsal)
ECO_BENCH_DEFINES ?= RAST_TB_METAL_REV=255

OPENROAD   ?= openroad
YOSYS      ?= yosys
PYTHON_EXE ?= python3

ECO_LOGS := $(ECO_BUILD)/logs
ECO_ENV  := FLOW_BUILD=$(ECO_BUILD) ECO_THREADS=$(ECO_THREADS)

# Routes the step named by the shell variable step in up to three passes. A
# pass that releases held nets exits with 3, and the next one routes them too.
ECO_ROUTE = for pass in 1 2 3; do \
        ECO_STEP=$$step ECO_ROUTE_PASS=$$pass $(ECO_ENV) $(OPENROAD) -python -exit -threads $(ECO_THREADS) \
            flow/eco_metal/route.py > $(ECO_LOGS)/route_$${step}_$$pass.log 2>&1; \
        status=$$?; \
        test $$status -eq 3 || break; \
    done; \
    test $$status -eq 0 || { tail -n 5 $(ECO_LOGS)/route_$${step}_$$pass.log; exit 1; }

.PHONY: eco-metal eco-metal-signoff

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------

# Each step writes a database with its changed nets unrouted and their list,
# and route.py routes those nets around the held wiring of all others. The
# rounds mend hold, long nets and antennas on spare cells until one finds
# nothing to do, which must happen by round ECO_ROUNDS + 1.
eco-metal:
	test -f $(ECO_START) || { echo "eco-metal: no start database $(ECO_START)"; exit 1; }
	test -f $(ECO_CHANGE)/changes.tcl || { echo "eco-metal: no change list $(ECO_CHANGE)/changes.tcl"; exit 1; }
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports

	cp -r rtl $(ECO_BUILD)/rtl
	if [ -f $(ECO_CHANGE)/rtl.patch ]; then patch -p1 -d $(ECO_BUILD) < $(ECO_CHANGE)/rtl.patch; fi
	$(PYTHON_EXE) flow/eco_metal/design.py design.json $(ECO_BUILD) "$(ECO_BENCH_DEFINES)" > $(ECO_BUILD)/rtl_files.txt
	FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$$(cat $(ECO_BUILD)/rtl_files.txt)" \
	    $(YOSYS) -q -c flow/synth.tcl -l $(ECO_LOGS)/synth.log

	$(ECO_ENV) ECO_CHANGE=$(ECO_CHANGE) ECO_START=$(ECO_START) $(OPENROAD) -exit -no_init \
	    -threads $(ECO_THREADS) -log $(ECO_LOGS)/change.log flow/eco_metal/change.tcl
	step=change; $(ECO_ROUTE)

	from=change; \
	for round in $$(seq 1 $$(($(ECO_ROUNDS) + 1))); do \
	    step=round$$round; \
	    $(ECO_ENV) EXTRACT_STAGE=$$from $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) \
	        -log $(ECO_LOGS)/extract_$$from.log flow/extract.tcl || exit 1; \
	    $(ECO_ENV) ECO_FROM=$$from ECO_STEP=$$step $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) \
	        -log $(ECO_LOGS)/$$step.log flow/eco_metal/round.tcl || exit 1; \
	    test -s $(ECO_BUILD)/$${step}_nets.txt || break; \
	    if [ $$round -gt $(ECO_ROUNDS) ]; then \
	        echo "eco-metal: round $$round still finds work, see $(ECO_BUILD)/reports/$${step}_changes.rpt"; \
	        exit 1; \
	    fi; \
	    $(ECO_ROUTE); \
	    from=$$step; \
	done; \
	ln -sf $$from.odb $(ECO_BUILD)/eco.odb

	$(ECO_ENV) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(ECO_LOGS)/final.log flow/final.tcl
	$(PYTHON_EXE) flow/stream.py $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds monoceros_rast \
	    > $(ECO_LOGS)/stream.log
	for view in lef sdc_func sdc_shift lib_slow lib_typ lib_fast; do \
	    FLOW_BUILD=$(ECO_BUILD) VIEW=$$view $(OPENROAD) -exit -no_init -log $(ECO_LOGS)/view_$$view.log \
	        flow/views.tcl || exit 1; \
	done
	cp $(ECO_BUILD)/final.gds $(ECO_BUILD)/views/monoceros_rast.gds

	$(ECO_ENV) ECO_START=$(ECO_START) ECO_RESULT=$(ECO_BUILD)/final.odb $(OPENROAD) -python -exit \
	    flow/eco_metal/compare.py > $(ECO_LOGS)/compare.log 2>&1 || { tail -n 25 $(ECO_LOGS)/compare.log; exit 1; }
	tail -n 1 $(ECO_LOGS)/compare.log

# ------------------------------------------------------------------------------
# Sign-off of the rehearsal
# ------------------------------------------------------------------------------

# Reads the ECO build as it stands and never rebuilds it
ECO_SIGNOFF_JOBS ?= 4
eco-metal-signoff:
	test -f $(ECO_BUILD)/final.odb || { echo "eco-metal-signoff: no ECO database in $(ECO_BUILD)"; exit 1; }
	signoff run signoff/monoceros_rast_rehearsal.toml -D flow=$(ECO_BUILD) -D eco=$(ECO_BUILD) \
	    -D start=$(ECO_START) --out build/signoff/$(notdir $(ECO_BUILD)) -j $(ECO_SIGNOFF_JOBS)

# ------------------------------------------------------------------------------
# Changed nets of an ECO build
# ------------------------------------------------------------------------------

# Driver, loads and the farthest load's distance of each net that the change
# step and the rounds changed, on the ECO's final database. Reads the ECO
# build as it stands and never rebuilds it.
.PHONY: eco-metal-nets
eco-metal-nets:
	test -f $(ECO_BUILD)/final.odb || { echo "eco-metal-nets: no ECO database in $(ECO_BUILD)"; exit 1; }
	cat $(ECO_BUILD)/change_nets.txt $$(ls $(ECO_BUILD)/round*_nets.txt 2>/dev/null) > $(ECO_BUILD)/reports/eco_nets.txt
	REPORT_ODB=$(ECO_BUILD)/final.odb REPORT_NETS=$(ECO_BUILD)/reports/eco_nets.txt $(OPENROAD) -exit -no_init \
	    -log $(ECO_LOGS)/eco_nets.log scripts/report_eco_nets.tcl
