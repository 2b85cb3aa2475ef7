source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] parasitics.tcl]
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(HMM_SDC_FILE)

# Scan enable stays free as in the flow before, so the shift paths keep
# their hold repair.
unset_case_analysis [get_ports scan_en]

# The timer's own figures are in seconds.
proc timing_summary {stage} {
  puts "$stage:"
  puts [format "  setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max]]
  puts [format "  hold WNS %.3f ns, %d failing endpoints" [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::endpoint_violation_count min]]
  puts [format "  slew %d, capacitance %d, fanout %d violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Pins and places of each routed net, to find the wires that the edits touch.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# TIMING OF THE ROUTED DESIGN
corner_parasitics $::env(RESULTS_DIR) 6_0_round_0
timing_summary "Routed design"
source $::env(FASTROUTE_TCL)

# ROUNDS
# A round repairs, routes and extracts again, and the next one starts only
# where the extracted wires still miss.
for {set round 1} {$round <= $::env(HMM_ECO_ROUNDS)} {incr round} {
  if {[sta::endpoint_violation_count max] == 0 && [sta::endpoint_violation_count min] == 0 \
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    break
  }
  set before [net_signatures $block]

  # EDITS
  # The ECO mends what still fails on extracted wires and keeps no margin
  # of its own, so that it stays small.
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(HMM_ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HMM_ECO_HOLD_MARGIN)

  # HOLD AT THE MEMORIES
  # A memory input that still misses hold gets one delay cell right at its
  # pin, because the repair above only pads the shared driver.
  set padded 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < 0} {
        insert_buffer -buffer_cell $::env(HMM_ECO_HOLD_CELL) -load_pins $pin \
          -buffer_name eco_hold_${round}_$padded -net_name eco_hold_${round}_$padded
        incr padded
      }
    }
  }
  puts "Round $round: $padded delay cells at memory inputs."
  detailed_placement
  check_placement -verbose

  # REROUTE
  # Nets whose pins changed or moved lose their old wires, and the router
  # draws them again from the new guides.
  global_route -end_incremental
  set after [net_signatures $block]
  set rewired 0
  dict for {name pins} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $pins} {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
      }
    }
  }
  puts "Round $round: $rewired nets routed again."
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  if {[check_antennas] > 0} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  corner_parasitics $::env(RESULTS_DIR) 6_0_round_$round
  timing_summary "After round $round"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
