foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# TIMING AT THE SLOW CORNER
# The placed netlist still has its unbuffered high-fanout nets, so slack is
# reported as placed and again after a trial repair_design that is not saved.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay max -digits 3

# CONGESTION
# A global route is made only to read the congestion, and is not saved.
source $::env(FASTROUTE_TCL)
set report $::env(REPORTS_DIR)/3_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $report

# Count the overflowing gcells in each column and band of the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edges {}
set stack_bottom 1e9
set stack_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    set stack_bottom [expr {min($stack_bottom, [$box yMin] / double($dbu))}]
    set stack_top [expr {max($stack_top, [$box yMax] / double($dbu))}]
  }
}
set edges [lsort -real -unique $edges]
set names [list west]
for {set bank 0} {$bank < [llength $edges] / 2} {incr bank} {
  lappend names "bank $bank"
  if {$bank % 2 == 0} {
    lappend names "channel [expr {$bank / 2}]"
  } else {
    lappend names "gap [expr {$bank / 2}]"
  }
}
set names [lreplace $names end end east]

set counts [dict create]
set lines {}
if {[file exists $report]} {
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
}
foreach line $lines {
  if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    continue
  }
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set column 0
  foreach edge $edges {
    if {$edge < $x} {
      incr column
    }
  }
  if {$y > $stack_top} {
    set band north
  } elseif {$y < $stack_bottom} {
    set band south
  } else {
    set band middle
  }
  dict incr counts "[lindex $names $column], $band"
}
puts "Overflowing gcells by region:"
dict for {region count} $counts {
  puts "  $region: $count"
}
