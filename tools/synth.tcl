set top hmm_top
set out $::env(SYNTH_DIR)
file mkdir $out

# LIBRARIES
read_liberty $::env(STDCELL_LIB)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF) $::env(SRAM_LEF)
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
read_rtl -top $top {*}$::env(RTL_FILES)

# REGISTERS
# Every register of the RTL keeps its own flop, name and polarity, including those that are constant from reset,
# because the sign-off RTL check pairs flops with the source one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The count by unit is a separate run that keeps unit borders, with logic still optimised across them. Repeated
# units are then built once for all their places, which costs timing, so the netlist for layout is built flat.
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
  set_keep_hierarchy -all -across
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# Synthesis aims 5% beyond the layout's late derate, which leaves the layout some room for wires it cannot foresee.
set_timing_derate -late 1.10 -cell_delay

# MAPPING
synthesize -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# CELLS BY UNIT
proc add_up {values} {
  set sum 0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return $sum
}

# Macros are counted apart from the standard cells, and registers are the flops and latches among those.
proc write_unit_counts {file} {
  set cells {}
  set registers {}
  set macros {}
  set areas {}
  foreach cell [get_cells *] {
    set path [split [get_full_name $cell] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    if {![dict exists $cells $unit]} {
      dict set cells $unit 0
      dict set registers $unit 0
      dict set macros $unit 0
      dict set areas $unit 0.0
    }
    if {[get_property $cell is_macro]} {
      dict incr macros $unit
      continue
    }
    set kind [get_property $cell ref_name]
    dict incr cells $unit
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
    if {[string match sg13g2_*df* $kind] || [string match sg13g2_dl* $kind]} {
      dict incr registers $unit
    }
  }

  set report [open $file w]
  set row "%-32s %8s %10s %7s %14s"
  puts $report [format $row unit cells registers macros "cell area um2"]
  foreach unit [lsort -dictionary [dict keys $cells]] {
    set area [format %.1f [dict get $areas $unit]]
    puts $report [format $row $unit [dict get $cells $unit] [dict get $registers $unit] [dict get $macros $unit] $area]
  }
  set area [format %.1f [add_up [dict values $areas]]]
  puts $report [format $row total [add_up [dict values $cells]] [add_up [dict values $registers]] \
    [add_up [dict values $macros]] $area]
  close $report
}

if {$by_unit} {
  write_unit_counts $out/cells_by_unit.txt
}
