# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
source $::env(HMM_SDC_FILE)

# The flow leaves scan enable free, so that the shift paths from each flop to
# the next one's scan input get hold repair as well.
unset_case_analysis [get_ports scan_en]

# BALANCE
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement

# TRUNK KEPT AS BUILT
# The memory clock advance rests on these cells, so repair must not resize
# or remove them.
set_dont_touch [get_cells {clk_feed_* clk_trunk_* clk_column_* clk_tap_* clk_bank_* clk_pad_*}]

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] report_clock.tcl]
