# Hit-map merger build. Tool-specific rules are in tools/.
SHELL := /bin/bash

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk

SIGNOFF ?= signoff
CONFIG = signoff/hmm.toml
SIGNOFF_OUT = build/signoff

.PHONY: all ci function early checks signoff clean

all: place

# FUNCTION: lock, design, bench and mutants on the RTL
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_WORK)/3_3_place_gp.def --out $(SIGNOFF_OUT)/early

# OWN CHECKS, EACH WITH ITS FAULT CASE
checks: xcheck xcheck-fails check-floorplan check-floorplan-fails

# CI
ci:
	bash .ci/run

clean:
	rm -rf build/*
