# CLOCKS
create_clock -name clk -period 8.316 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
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
# Scan enable is low in functional mode, so the flops load functional data and each clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional mode, so the resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Chip links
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

# Scan
# The chains carry nothing in this mode, so their ports get half the clk period, which the chip's test
# logic meets. Chain 7 holds the pclk flops.
set apb_chain 7
set apb_scan_input [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_output [get_ports "scan_out\[$apb_chain\]"]
set core_scan_inputs [delete_from_list [get_ports scan_in*] $apb_scan_input]
set core_scan_outputs [delete_from_list [get_ports scan_out*] $apb_scan_output]
set_input_delay {*}$core_clock -max 4.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 4.0 $apb_scan_input
set_input_delay {*}$apb_clock -min 0.0 $apb_scan_input
set_output_delay {*}$apb_clock -max 4.0 $apb_scan_output
set_output_delay {*}$apb_clock -min 0.0 $apb_scan_output

# RESETS
# The resets are asserted at any time and released through two-flop synchronizers, so their delay only needs a bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Release is synchronized, so no hold check applies from the reset pins.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Each crossing goes through a synchronizer or holds its data stable behind a
# synchronized handshake, so its delay is bounded below one clk period instead of being timed between the clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound applies in the other direction.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
