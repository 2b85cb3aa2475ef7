# SCAN SHIFT SIMULATION OF THE LAYOUT NETLIST
SCAN_SIMULATION = $(SIM) sim -nospecify -DFUNCTIONAL tests/scan_shift_tb.sv $(KIT_SIM_MODELS) \
  --top scan_shift_tb +chains=$(SCAN_DIR)/chains.txt

.PHONY: scan-shift scan-shift-fails

scan-shift: $(SCAN_DIR)/chains.txt
	$(SCAN_SIMULATION) $(SCAN_NETLIST)

# The same run must fail on the netlist with two chain links swapped.
scan-shift-fails: $(SCAN_DIR)/swapped.v
	! $(SCAN_SIMULATION) $(SCAN_DIR)/swapped.v
