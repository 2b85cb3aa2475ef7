# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
OPENROAD_EXE ?= $(shell command -v $(PNR))
export OPENROAD_EXE

TOOL_THREADS ?= 4
BUILD_DIR ?= build

# LIBRARIES
PDK_ROOT ?= /opt/pdk
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB = $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF = $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF = $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF = $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# SOURCES
DESIGN_FILE ?= design.json
ifneq ($(wildcard $(DESIGN_FILE)),)
RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_FILE)"))["files"])')
else
RTL_FILES ?= rtl/hmm_pkg.sv $(filter-out rtl/hmm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# SYNTHESIS
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/hmm_top.v
SYNTH_SDC ?= constraints/hmm_func.sdc

SYNTH_UNITS_DIR = $(SYNTH_DIR)/units
SYNTH_ENV = SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(TOOL_THREADS) RTL_FILES="$(RTL_FILES)" \
  STDCELL_LIB=$(STDCELL_SLOW_LIB) SRAM_LIB=$(SRAM_SLOW_LIB) \
  TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) SRAM_LEF=$(SRAM_LEF)

.PHONY: synth synth-units
synth: $(SYNTH_NETLIST)

STAMP_FILES_synth = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl

$(SYNTH_NETLIST): $(call stamp,synth)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_ENV) SYNTH_DIR=$(SYNTH_DIR) $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042\|ERROR" $(SYNTH_DIR)/synth.log || true

# Cell count by unit, from a run that keeps the unit borders
synth-units: $(SYNTH_UNITS_DIR)/cells_by_unit.txt

$(SYNTH_UNITS_DIR)/cells_by_unit.txt: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_UNITS_DIR)
	rm -rf $(SYNTH_UNITS_DIR)/stages
	$(SYNTH_ENV) SYNTH_DIR=$(SYNTH_UNITS_DIR) SYNTH_BY_UNIT=1 $(SYNTH) tools/synth.tcl > $(SYNTH_UNITS_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_UNITS_DIR)/synth.log; exit 1; }
	cat $@

# EQUIVALENCE
# The netlist defaults to synthesis, and the layout flow passes its own (EQUIV_NETLIST=...).
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = $(BUILD_DIR)/eqcheck
EQUIV_REFERENCE = $(EQUIV_DIR)/in/ref.v

.PHONY: equiv
equiv: $(EQUIV_REFERENCE) $(EQUIV_NETLIST)
	tclsh tools/equiv_job.tcl $(EQUIV_NETLIST) $(EQUIV_DIR) $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/ref.findings \
	  $(TOOL_THREADS) \
	  $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -3 run.log; exit $$status

STAMP_FILES_rtl = $(RTL_FILES)

$(EQUIV_REFERENCE): $(call stamp,rtl)
	mkdir -p $(dir $@)
	$(SYNTH) ref --top hmm_top --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out --all-boxes \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -30 $(EQUIV_DIR)/ref.log; exit 1; }
