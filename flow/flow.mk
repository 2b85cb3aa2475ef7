# LAYOUT
FLOW_WORK     = $(CURDIR)/$(BUILD_DIR)/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/hmm/base
FLOW_NETLIST ?= $(CURDIR)/$(SYNTH_NETLIST)
FLOW_SDC     ?= $(CURDIR)/constraints/hmm_func.sdc
# The placer and router repeat a run exactly only at the same thread count, and the released layouts were
# built at 6.
FLOW_CORES   ?= 6
FLOW_SCRIPTS  = $(addprefix flow/scripts/,floorplan.tcl scan_replace.tcl pins.tcl tracks.tcl fastroute.tcl \
  capture.tcl pdn.tcl) flow/config.mk

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# One DEF beside each database, for the open viewers and the sign-off checks.
flow_def = for stage in $(1); do \
  FLOW_DB=$(FLOW_RESULTS)/$$stage.odb FLOW_DEF=$(FLOW_WORK)/$$stage.def \
  $(OPENROAD_EXE) -exit -no_splash flow/scripts/write_def.tcl >$(FLOW_WORK)/$$stage.def.log || exit 1; done

.PHONY: floorplan place check-floorplan check-floorplan-fails place-report

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

STAMP_FILES_floorplan = $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_SCRIPTS)

$(FLOW_RESULTS)/2_floorplan.odb: $(SYNTH_NETLIST) $(call stamp,floorplan)
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) floorplan
	$(call flow_def,1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn)

place: $(FLOW_RESULTS)/3_3_place_gp.odb

STAMP_FILES_place = flow/scripts/scan_stitch.tcl flow/scripts/tie_share.tcl

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(call stamp,place)
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW_MAKE) $@
	$(call flow_def,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_WORK)/3_3_place_gp.def FLOW_IMAGE=$(FLOW_WORK)/place.png \
	  openroad -exit -no_splash flow/scripts/place_image.tcl >$(FLOW_WORK)/place_image.log

place-report: place
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report

check-floorplan: place
	HMM_PENDING=$(CURDIR)/signoff/pending HMM_REVISION=$(if $(FINAL_SOURCE),final,base) \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check

# The check must reject a placement with a cell in the keep-out, a turned
# memory, a misplaced pin and a broken chain, and name each of them.
check-floorplan-fails: place
	! $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_bad \
	  HMM_CHECK_EDITS=$(CURDIR)/tests/cases/floorplan_faults.tcl >$(FLOW_WORK)/check_bad.log 2>&1
	grep "^FAIL" $(FLOW_WORK)/check_bad.log
	test $$(grep -c "^FAIL \(keep-out\|pins\|macros\|scan\):" $(FLOW_WORK)/check_bad.log) -eq 4
