source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] parasitics.tcl]
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
source $::env(HMM_SDC_FILE)
corner_parasitics $::env(RESULTS_DIR) 6_report

# TIMING BY CORNER
foreach corner $::env(CORNERS) {
  puts "Corner $corner:"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

source [file join [file dirname [info script]] report_clock.tcl]
