# =============================================================================
# Makefile    Monoceros-RAST build, bench and flow targets
# =============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/monoceros_rast.toml
PYTHON  ?= python3
THREADS ?= 8

.PHONY: all cases bench check-cases signoff-early signoff clean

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

clean:
	rm -rf build/*
