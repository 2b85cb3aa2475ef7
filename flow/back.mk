# LAYOUT FROM PLACEMENT TO HAND-OFF
FLOW_LOGS       = $(FLOW_WORK)/logs/ihp-sg13g2/hmm/base
FLOW_REPORTS    = $(FLOW_WORK)/reports/ihp-sg13g2/hmm/base
ECO_RESULTS     = $(FLOW_WORK)/results/ihp-sg13g2/hmm/eco
HANDOFF_RESULTS ?= $(ECO_RESULTS)
HANDOFF_DIR     = $(CURDIR)/$(BUILD_DIR)/handoff
SCAN_DIR        = $(CURDIR)/$(BUILD_DIR)/scan
SCAN_NETLIST    = $(HANDOFF_RESULTS)/6_final.v
CLOCK_SCRIPTS   = flow/scripts/cts.tcl flow/scripts/cts_repair.tcl flow/scripts/clock_balance.tcl \
  flow/scripts/report_clock.tcl
ECO_MAKE        = $(FLOW_MAKE) FLOW_VARIANT=eco

.PHONY: cts route final eco handoff scan-chains check-layout check-layout-fails check-lef check-lef-fails layout-report

# CLOCK TREE
# Sizing and legalization of the placement run here too, ahead of the tree.
cts: $(FLOW_RESULTS)/4_cts.odb

STAMP_FILES_cts = $(CLOCK_SCRIPTS)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(call stamp,cts)
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.* $(FLOW_RESULTS)/[456]_*
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	$(call flow_def,3_place 4_cts)
	grep -E '^(Clock balance|Clock insertion|Memory clock advance|Memory inputs below|  (corner|slow|fast) )' $(FLOW_LOGS)/4_1_cts.log \
	  > $(FLOW_REPORTS)/4_clock.rpt
	cat $(FLOW_REPORTS)/4_clock.rpt

# ROUTING
route: $(FLOW_RESULTS)/5_route.odb

STAMP_FILES_route = flow/scripts/fastroute.tcl

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(call stamp,route)
	rm -f $(FLOW_RESULTS)/[56]_*
	$(FLOW_MAKE) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_def,5_1_grt 5_route)

# FINAL REPORT AND GDS
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish do-gds

# ECO
# The routed design of the base variant is repaired in place and finished as
# its own variant, so the base stays as the flow built it.
eco: $(ECO_RESULTS)/6_final.gds

# The ECO times and repairs both modes, so it depends on both constraint files.
STAMP_FILES_eco = flow/scripts/eco.tcl flow/scripts/fastroute.tcl constraints/hmm_func.sdc constraints/hmm_shift.sdc

$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.gds $(call stamp,eco)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) do-6_report do-gds

# HAND-OFF VIEWS
# Each timing view and each mode's constraints come from a session of its own. The constraints are written
# resolved, so they must not read any other file. The manifest lists size and SHA-1 of every view and is
# written only when no view is missing or empty.
HANDOFF_SESSIONS ?= slow typ fast func shift abstract
HANDOFF_VIEWS     = hmm_top.gds hmm_top.v hmm_top.lef hmm_top_pins.txt hmm_top_func.sdc hmm_top_shift.sdc \
  $(foreach corner,slow typ fast,hmm_top_$(corner).lib hmm_top_$(corner).spef)
HANDOFF_MANIFEST  = $(HANDOFF_DIR)/hmm_top.manifest

handoff: $(HANDOFF_MANIFEST)

$(HANDOFF_MANIFEST): $(HANDOFF_RESULTS)/6_final.gds flow/scripts/handoff.tcl \
  constraints/hmm_func.sdc constraints/hmm_shift.sdc
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/work
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/hmm_top.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/hmm_top.v
	for view in $(HANDOFF_SESSIONS); do \
	  $(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$$view \
	    HMM_HANDOFF_VIEW=$$view HMM_HANDOFF_DIR=$(HANDOFF_DIR) HMM_HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb \
	    || exit 1; \
	done
	rm -rf $(HANDOFF_DIR)/work
	! grep -n "^ *source " $(HANDOFF_DIR)/*.sdc
	cd $(HANDOFF_DIR) && status=0 && for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "Hand-off view $$view is missing or empty."; status=1; }; \
	done && test $$status -eq 0
	cd $(HANDOFF_DIR) && for view in $(sort $(HANDOFF_VIEWS)); do \
	  echo "$$view $$(stat -c %s $$view) $$(sha1sum $$view | cut -d ' ' -f 1)"; \
	done > $@.part
	mv $@.part $@
	cat $@

# SCAN CHAINS OF THE FINAL LAYOUT
scan-chains: $(SCAN_DIR)/chains.txt

$(SCAN_DIR)/chains.txt: $(HANDOFF_RESULTS)/6_final.gds scripts/scan_chains.tcl
	mkdir -p $(SCAN_DIR)
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/scan_chains.tcl RUN_LOG_NAME_STEM=7_scan_chains \
	  HMM_CHAIN_DB=$(HANDOFF_RESULTS)/6_final.odb HMM_CHAIN_FILE=$@

# A copy of the netlist with two links of chain 0 swapped, for the fault case.
$(SCAN_DIR)/swapped.v: $(SCAN_DIR)/chains.txt tests/cases/scan_swap.tcl
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/tests/cases/scan_swap.tcl RUN_LOG_NAME_STEM=7_scan_swap \
	  HMM_CHAIN_DB=$(HANDOFF_RESULTS)/6_final.odb HMM_CHAIN_FILE=$< HMM_SWAPPED_NETLIST=$@

# KEEP-OUT AND LAYERS OF THE FINAL LAYOUT
check-layout: $(HANDOFF_RESULTS)/6_final.gds
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=7_check_layout \
	  HMM_LAYOUT_DB=$(HANDOFF_RESULTS)/6_final.odb

# The check must reject a layout with a strap on TopMetal2, a cell and a wire
# in the keep-out and a wire above the top signal layer.
check-layout-fails: $(HANDOFF_RESULTS)/6_final.gds
	! $(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=7_check_layout_bad \
	  HMM_LAYOUT_DB=$(HANDOFF_RESULTS)/6_final.odb HMM_CHECK_EDITS=$(CURDIR)/tests/cases/layout_faults.tcl

# OBSTRUCTIONS OF THE HAND-OFF ABSTRACT
LEF_KEEPOUT = $(shell awk '/^export HMM_KEEPOUT/ {print $$NF}' flow/config.mk)

check-lef: $(HANDOFF_MANIFEST)
	tclsh scripts/check_lef.tcl $(HANDOFF_DIR)/hmm_top.lef $(LEF_KEEPOUT)

# The check must reject an abstract with a TopMetal2 obstruction and one in the keep-out.
check-lef-fails: $(HANDOFF_MANIFEST)
	! tclsh scripts/check_lef.tcl $(HANDOFF_DIR)/hmm_top.lef $(LEF_KEEPOUT) tests/cases/lef_faults.tcl

# CLOCK AND TIMING OF THE DELIVERED LAYOUT
layout-report: $(HANDOFF_RESULTS)/6_final.gds
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_final.tcl RUN_LOG_NAME_STEM=7_report

# PICTURE OF THE DELIVERED LAYOUT
.PHONY: layout-image
LAYOUT_IMAGE = doc/layout$(if $(FINAL_SOURCE),_final).png

# Rendered by OpenROAD, then reduced to a small palette picture with ImageMagick (Debian's imagemagick).
layout-image: $(HANDOFF_RESULTS)/6_final.gds flow/scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(HANDOFF_RESULTS)/6_final.def FLOW_IMAGE=$(FLOW_WORK)/layout.png \
	  openroad -exit -no_splash flow/scripts/layout_image.tcl > $(FLOW_WORK)/layout_image.log
	convert $(FLOW_WORK)/layout.png -resize 480x -colors 32 PNG8:$(LAYOUT_IMAGE)

# POWER FEED POINTS FOR SIGN-OFF
# The chip's TopMetal2 straps feed the block where they cross its TopMetal1 straps; the points follow the final DEF.
# The final revision keeps the base's grid, so its points must equal the base's.
.PHONY: power-sources
POWER_SOURCES = $(if $(FINAL_SOURCE),$(FLOW_WORK)/hmm_power.toml,signoff/hmm_power.toml)

power-sources: $(HANDOFF_RESULTS)/6_final.gds scripts/power_sources.tcl
	FLOW_DEF=$(HANDOFF_RESULTS)/6_final.def SOURCES=$(FLOW_WORK)/power_sources.toml \
	  openroad -exit -no_splash scripts/power_sources.tcl > $(FLOW_WORK)/power_sources.log
	{ echo "# Generated by scripts/power_sources.tcl from the final layout's DEF; do not edit."; \
	  echo "[power]"; cat $(FLOW_WORK)/power_sources.toml; } > $(POWER_SOURCES)
	$(if $(FINAL_SOURCE),diff signoff/hmm_power.toml $(POWER_SOURCES))

# SLACK OF THE SCANNER'S TWO RECURRENCES ON THE DELIVERED LAYOUT
.PHONY: loops

loops: $(HANDOFF_RESULTS)/6_final.gds flow/scripts/report_loops.tcl
	HMM_LOOP_DB=$(HANDOFF_RESULTS)/6_final.odb HMM_LOOP_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
	  HMM_SDC_FILE=$(CURDIR)/constraints/hmm_func.sdc \
	  $(OPENROAD_EXE) -exit -no_splash flow/scripts/report_loops.tcl | tee $(FLOW_WORK)/loops.rpt

# FROZEN FLOORPLAN OF THE FINAL REVISION
# Pins, memory places and orientations, and supply straps of the final layout against the base layout.
.PHONY: check-frozen check-frozen-fails
BASE_LAYOUT_DEF = $(CURDIR)/build/flow/results/ihp-sg13g2/hmm/eco/6_final.def

check-frozen: $(HANDOFF_RESULTS)/6_final.gds
	tclsh scripts/check_frozen.tcl $(BASE_LAYOUT_DEF) $(HANDOFF_RESULTS)/6_final.def

# The check must reject the final layout with one memory and one pin moved, and name both.
check-frozen-fails: $(HANDOFF_RESULTS)/6_final.gds
	! tclsh scripts/check_frozen.tcl $(BASE_LAYOUT_DEF) $(HANDOFF_RESULTS)/6_final.def \
	  tests/cases/frozen_faults.tcl > $(FLOW_WORK)/check_frozen_bad.log
	grep "^FAIL" $(FLOW_WORK)/check_frozen_bad.log
	test $$(grep -c "^FAIL \(pins\|macros\): 1 faults" $(FLOW_WORK)/check_frozen_bad.log) -eq 2
