# Hit-map merger build. Tool-specific rules are in tools/.
SHELL := /bin/bash

# STAMPS
# A stage depends on the digest of its source files, so it is redone when their content changes, not their dates.
stamp = build/stamps/$(1).sha

build/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha1sum $(STAMP_FILES_$*) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include flow/back.mk
include tools/back.mk

SIGNOFF ?= signoff
CONFIG = signoff/hmm.toml
SIGNOFF_OUT = build/signoff

.PHONY: all ci function early checks signoff clean

all: place

# FUNCTION: lock, design, bench, coverage and mutants on the RTL
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_WORK)/3_3_place_gp.def --out $(SIGNOFF_OUT)/early

# OWN CHECKS, EACH WITH ITS FAULT CASE
checks: xcheck xcheck-fails check-floorplan check-floorplan-fails

# SIGN-OFF
# The whole flow to the ECO layout and its hand-off views, the sign-off run, then the own checks.
signoff: eco handoff power-sources layout-image
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT)/hmm || status=1; \
	$(MAKE) --no-print-directory checks check-layout check-layout-fails scan-shift scan-shift-fails || status=1; \
	exit $$status

# CI
ci:
	bash .ci/run

clean:
	rm -rf build/*
