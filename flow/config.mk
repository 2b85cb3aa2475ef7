HMM_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM      = RM_IHPSG13_2P_512x32_c2_bm_bist

# DESIGN
export DESIGN_NAME          = hmm_top
export DESIGN_NICKNAME      = hmm
export PLATFORM             = ihp-sg13g2
export SYNTH_NETLIST_FILES ?= $(HMM_ROOT)/build/synth/hmm_top.v
export SDC_FILE            ?= $(HMM_ROOT)/constraints/hmm_func.sdc

# LIBRARIES AND CORNERS
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS              = slow fast

# FLOORPLAN
# The die is fixed since RTL freeze. floorplan.tcl lays out the strips and
# regions inside it from these widths (um), and the floorplan check holds the
# placed utilization to its range (percent). The outline was solved for 48%
# at freeze. The latency and stall changes after freeze grew the base, which
# may fill the outline up to the final revision's 52% but not beyond.
export HMM_DIE_WIDTH        = 2802.72
export HMM_DIE_HEIGHT       = 3114.72
export HMM_CHANNEL_WIDTH   ?= 206
export HMM_POWER_GAP       ?= 10
export HMM_WEST_WIDTH      ?= 30
export HMM_UTILIZATION     ?= 40 52
export HMM_KEEPOUT          = 250
export HMM_CORE_MARGIN      = 4
export HMM_PIN_HALO         = 4
export HMM_PORT_BUFFER      = sg13g2_buf_2
export HMM_REPAIR_ALLOWANCE = 5
export PRE_FLOORPLAN_TCL    = $(HMM_ROOT)/flow/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(HMM_ROOT)/flow/scripts/scan_replace.tcl
export IO_CONSTRAINTS       = $(HMM_ROOT)/flow/scripts/pins.tcl
export MAKE_TRACKS          = $(HMM_ROOT)/flow/scripts/tracks.tcl
export MACRO_PLACEMENT_TCL  = $(HMM_ROOT)/flow/scripts/capture.tcl
export PDN_TCL              = $(HMM_ROOT)/flow/scripts/pdn.tcl

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5, and TopMetal2 belongs to the chip.
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export FASTROUTE_TCL        = $(HMM_ROOT)/flow/scripts/fastroute.tcl

# PLACEMENT
export PLACE_DENSITY        = 0.58
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS    = -buffer_cell $(HMM_PORT_BUFFER)
export POST_GLOBAL_PLACE_TCL = $(HMM_ROOT)/flow/scripts/scan_stitch.tcl
export HMM_SCAN_BAND        = 40
export HMM_SCAN_FANOUT      = 8
export HMM_SCAN_BUFFER      = sg13g2_buf_4

# Nearby constant loads share a tie cell after global placement. A tie only
# holds a constant, so the kit's default fanout limit of 8 binds it. Loads
# within a 40 um square keep a tie net under about 100 um of wire, some 50 fF
# with its pins against the default limit of 300 fF.
export HMM_TIE_SHARE_TCL    = $(HMM_ROOT)/flow/scripts/tie_share.tcl
export HMM_TIE_FANOUT       = 8
export HMM_TIE_REACH        = 40

# CLOCK TREE
# cts.tcl builds the trunk and hands only the tap and gate nets to the tree builder.
# cts_repair.tcl balances the taps, reads the SDC again with the tree and repairs.
export PRE_CTS_TCL             = $(HMM_ROOT)/flow/scripts/cts.tcl
export POST_CTS_TCL            = $(HMM_ROOT)/flow/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export CTS_CLUSTER_SIZE        = 8
export CTS_CLUSTER_DIAMETER    = 60
export HMM_TRUNK_BUFFER        = sg13g2_buf_16
export HMM_TAP_BUFFER          = sg13g2_buf_8
export HMM_TRUNK_SPACING       = 400
export HMM_CLOCK_GATE          = sg13g2_slgcp_1
export HMM_SDC_FILE            = $(SDC_FILE)
export HMM_BALANCE_CORNER      = slow
export HMM_BALANCE_TOLERANCE   = 0.04
export HMM_BALANCE_ROUNDS      = 12
export HMM_BALANCE_CELLS       = sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.12
export HMM_MACRO_CLOCK_ADVANCE = slow 1.0 fast 0.5
export HOLD_SLACK_MARGIN       = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL    = $(FASTROUTE_TCL)
export FILL_CELLS              = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ECO
export HMM_ECO_ROUNDS          = 4
export HMM_ECO_SETUP_MARGIN    = 0.2
export HMM_ECO_HOLD_MARGIN     = 0.03
export HMM_ECO_HOLD_CELL       = sg13g2_dlygate4sd1_1
# Both scanner loops keep 15% of the period (1.25 ns). The ECO's bound on
# them comes on top of the clock uncertainty and its setup margin.
export HMM_LOOP_MARGIN         = 1.25

# HAND-OFF
# Wire spread of the corners, 11% from nominal on resistance and capacitance. The
# sign-off's own extraction scales capacitance alone, by 12%, and times the routed
# layouts up to 0.12 ns slower than these views.
export HMM_SPEF_SCALE          = slow 1.11 fast 0.89
export HMM_MODE_SDC            = func $(HMM_ROOT)/constraints/hmm_func.sdc shift $(HMM_ROOT)/constraints/hmm_shift.sdc
