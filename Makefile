# Hit-map merger build. Tool-specific rules are in tools/.
SHELL := /bin/bash

# REVISIONS
# The base revision builds from rtl/ and tb/. The final revision (REVISION=final) applies its patch in eco/ to a
# copy of them and builds in a folder of its own, in the base's outline, pins, macro places and grid.
REVISION ?= base
ifeq ($(REVISION),final)
DESIGN_NICKNAME := hmm_final
BUILD_DIR := build/final
DESIGN_FILE := design_final.json
CONFIG := signoff/hmm_final.toml
FINAL_SOURCE := $(BUILD_DIR)/src
export HMM_UTILIZATION := 51 53
else
DESIGN_NICKNAME := hmm
BUILD_DIR := build
DESIGN_FILE := design.json
CONFIG := signoff/hmm.toml
endif

# STAMPS
# A stage depends on the digest of its source files, so it is redone when their content changes, not their dates.
stamp = $(BUILD_DIR)/stamps/$(1).sha

$(BUILD_DIR)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha1sum $(STAMP_FILES_$*) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# FINAL REVISION SOURCES
ifeq ($(REVISION),final)
FINAL_PATCH = eco/hmm_final.patch
BASE_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh))
STAMP_FILES_final_source = $(FINAL_PATCH) $(BASE_SOURCES)

$(FINAL_SOURCE)/applied: $(call stamp,final_source)
	rm -rf $(FINAL_SOURCE)
	mkdir -p $(FINAL_SOURCE)
	cp -r rtl tb $(FINAL_SOURCE)/
	patch -s -p1 -d $(FINAL_SOURCE) < $(FINAL_PATCH)
	touch $@

$(BUILD_DIR)/stamps/synth.sha $(BUILD_DIR)/stamps/rtl.sha: $(FINAL_SOURCE)/applied
endif

.PHONY: source
source: $(if $(FINAL_SOURCE),$(FINAL_SOURCE)/applied)

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include flow/back.mk
include tools/back.mk

SIGNOFF ?= signoff
SIGNOFF_OUT = $(BUILD_DIR)/signoff

.PHONY: all ci function early checks signoff clean

all: place

# FUNCTION: lock, design, bench, coverage and mutants on the RTL
function: source
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_WORK)/3_3_place_gp.def --out $(SIGNOFF_OUT)/early

# OWN CHECKS, EACH WITH ITS FAULT CASE
checks: xcheck xcheck-fails check-floorplan check-floorplan-fails

# SIGN-OFF
# The whole flow to the ECO layout and its hand-off views, the sign-off run, then the own checks, first for the
# base revision and then for the final one. The own checks all run, whichever of them fails. The sign-off's
# cores are pinned per revision, because its own process holds over 20 GB and the deck, extraction and timing
# jobs that each core starts come on top. The base peaked at 35.2 GB (run 16) and 37.2 GB (run 18) on 6 cores,
# which leaves more than 6 GB of the machine's 48 GB free. The final revision peaked at 42.2 GB on 4 cores before
# its DRC (run 16), so it runs on 3, where it peaked at 39.8 GB through its DRC and LVS (run 18, stopped after
# 8,290 s with the routing, IR and constraint checks still running). Each run writes its figures to
# runs/signoff.csv, against which its record check compares them.
ifeq ($(REVISION),final)
SIGNOFF_JOBS ?= 3
else
SIGNOFF_JOBS ?= 6
endif

.PHONY: signoff-revision release release-revision
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-revision REVISION=base || status=1; \
	$(MAKE) --no-print-directory signoff-revision REVISION=final || status=1; \
	exit $$status

signoff-revision: eco handoff power-sources layout-image
	status=0; \
	$(SIGNOFF) run $(CONFIG) --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(DESIGN_NICKNAME) || status=1; \
	$(MAKE) -k --no-print-directory checks check-layout check-layout-fails check-lef check-lef-fails scan-shift scan-shift-fails \
	  $(if $(FINAL_SOURCE),check-frozen check-frozen-fails) || status=1; \
	exit $$status

# RELEASE
# The release bars on the same views, with nothing open. The run compares its figures with those that the
# last sign-off run recorded in runs/signoff.csv, so it records nothing itself.
release:
	status=0; \
	$(MAKE) --no-print-directory release-revision REVISION=base || status=1; \
	$(MAKE) --no-print-directory release-revision REVISION=final || status=1; \
	exit $$status

release-revision: eco handoff power-sources layout-image
	$(SIGNOFF) run $(CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(DESIGN_NICKNAME)_release

# CI
ci:
	bash .ci/run

clean:
	rm -rf build/*
