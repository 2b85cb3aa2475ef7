# SIMULATOR CHECKS
KIT_SIM_MODELS = $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: xcheck xcheck-fails

# Four-state run of the RTL: no control output may be unknown after reset.
xcheck:
	$(SIM) sim -nospecify +define+FUNCTIONAL tests/xcheck_tb.sv $(RTL_FILES) $(KIT_SIM_MODELS) --top xcheck_tb

# The same run must fail on a top whose ready register has no reset.
xcheck-fails:
	! $(SIM) sim -nospecify tests/xcheck_tb.sv tests/cases/xcheck_unreset_top.sv --top xcheck_tb
