# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The file is read again once the tree is built, and the new clocks must then be propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Test mode is high during shift, so the reset pins reach the flops without their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Scan chains
# Chain 7 holds the pclk flops and the other seven the clk flops, so each chain's ports count from its own clock.
set apb_chain 7
set apb_scan_input [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_output [get_ports "scan_out\[$apb_chain\]"]
set core_scan_inputs [delete_from_list [get_ports scan_in*] $apb_scan_input]
set core_scan_outputs [delete_from_list [get_ports scan_out*] $apb_scan_output]
set_input_delay {*}$core_clock -max 16.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 16.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 16.0 $apb_scan_input
set_input_delay {*}$apb_clock -min 0.0 $apb_scan_input
set_output_delay {*}$apb_clock -max 16.0 $apb_scan_output
set_output_delay {*}$apb_clock -min 0.0 $apb_scan_output

# Scan enable
# The tester drives both clocks in phase in this mode, so scan_en is timed against clk alone, also where it
# reaches the pclk flops.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_clock -max 16.0 $scan_enable
set_input_delay {*}$core_clock -min 0.0 $scan_enable

# Chip links
# The setup checks of the scan flops stay on their functional inputs during shift, so the functional ports keep
# their budgets in this mode too.
set link_inputs [get_ports -filter "direction == input" {top_* bottom_*}]
set link_outputs [get_ports -filter "direction == output" {top_* bottom_*}]
set_input_delay {*}$core_clock -max 3.3 $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs
set_output_delay {*}$core_clock -max 3.3 $link_outputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs

# Cluster output
set stream_inputs [get_ports -filter "direction == input" m_axis_*]
set stream_outputs [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$core_clock -max 3.7 $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 3.7 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 22.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 22.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# RESETS
# The tester holds the reset pins high in this mode and changes them only with both clocks stopped, so their
# delay to the flops only needs a bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# For the same reason no hold check applies from the reset pins.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The functional crossings keep the bound of functional mode. It is set from the registers of each clock rather
# than from the clock, so it leaves out the paths from scan_en, which the clocks in phase time as ordinary paths.
set core_registers [all_registers -clock clk]
set apb_registers [all_registers -clock pclk]
set_max_delay 8.0 -ignore_clock_latency -from $core_registers -to [get_clocks pclk]
# The same bound applies in the other direction.
set_max_delay 8.0 -ignore_clock_latency -from $apb_registers -to [get_clocks clk]
# Each crossing goes through a synchronizer or a held handshake, so no hold check applies between the clocks.
set_false_path -hold -from $core_registers -to [get_clocks pclk]
# The same holds in the other direction.
set_false_path -hold -from $apb_registers -to [get_clocks clk]
