source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] parasitics.tcl]
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

# MODES
# The functional constraints replace those of the routed design, and the
# shift constraints are timed beside them in scenes of their own, so that
# every repair below also sees the scan ports and the shift hold paths.
set ::clock_tree_built 1
read_sdc -mode func $::env(HMM_SDC_FILE)
read_sdc -mode shift [dict get $::env(HMM_MODE_SDC) shift]
set_mode func

# Scan enable stays free as in the flow before, so the shift paths keep
# their hold repair.
unset_case_analysis [get_ports scan_en]

# Each shift scene reads the extraction of its corner under a name of its own.
proc mode_parasitics {stem} {
  corner_parasitics $::env(RESULTS_DIR) $stem
  write_spef $::env(RESULTS_DIR)/${stem}_nominal.spef
  foreach {corner factor} $::env(HMM_SPEF_SCALE) {
    set file $::env(RESULTS_DIR)/${stem}_shift_$corner.spef
    scale_spef $::env(RESULTS_DIR)/${stem}_nominal.spef $file $factor
    read_spef -name shift_$corner $file
    file delete $file
    if {![info exists ::shift_scenes_defined]} {
      set libraries $::env([string toupper $corner]_LIB_FILES)
      define_scene shift_$corner -mode shift -liberty $libraries -spef shift_$corner
    }
  }
  file delete $::env(RESULTS_DIR)/${stem}_nominal.spef
  set ::shift_scenes_defined 1
  set_mode func
}

# PORT BUFFERS
# Every port but the clocks must reach the logic through one buffer. A port
# that lost its buffer to an earlier repair, or never had one, gets it here,
# and all port buffers are kept from the repairs below.
proc port_buffer {bterm} {
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_antenna* [$master getName]]} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] == 0} {
    return NONE
  }
  if {[llength $cells] == 1 && [regexp {^sg13g2_(buf|inv|dlygate|tie)} [[[lindex $cells 0] getMaster] getName]]} {
    return [lindex $cells 0]
  }
  return ""
}

proc buffered_ports {block} {
  lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk pclk} || [$bterm getNet] eq "NULL"} {
      continue
    }
    list $bterm [port_buffer $bterm]
  }
}

proc buffer_ports {block} {
  set master [[ord::get_db] findMaster $::env(HMM_PORT_BUFFER)]
  set added 0
  foreach item [buffered_ports $block] {
    lassign $item bterm buffer
    set name [$bterm getName]
    if {$buffer eq ""} {
      set outer [$bterm getNet]
      set inner [odb::dbNet_create $block eco_port_net_$added]
      set buffer [odb::dbInst_create $block $master eco_port_buffer_$added]

      # The port keeps its own net, which then joins only the buffer, because a netlist names the two alike.
      foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
      } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $outer
      }
      set box [$bterm getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "Port $name: buffer [$buffer getName] added."
      incr added
    }
    if {$buffer ne "NONE"} {
      $buffer setDoNotTouch 1
    }
  }
  return $added
}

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
mode_parasitics 6_0_round_0
timing_summary "Routed design"
source $::env(FASTROUTE_TCL)
set bare_ports [llength [lsearch -all -index 1 -exact [buffered_ports $block] ""]]
puts "Ports without a buffer: $bare_ports"

# SCANNER LOOPS
# The table update and the accumulator of each scanner are one-cycle loops
# that must keep a share of the period on the routed layout. The repairs
# below see each loop against the period less that margin, and the bound is
# taken off again before the constraints are written.
set loop_bound [expr {[get_property [get_clocks clk] period] - $::env(HMM_LOOP_MARGIN)}]
set loops {}
foreach pattern {*u_table* *u_accumulator*} {
  set registers [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" $pattern]
  set_max_delay $loop_bound -from $registers -to $registers
  lappend loops $registers
}
timing_summary "Routed design, loops at [format %.3f $loop_bound] ns"

# ROUNDS
# A round repairs, routes and extracts again, and the next one starts only
# where the extracted wires still miss. Setup counts as met only at its
# margin, because the sign-off's own extraction has timed the routed
# layouts up to 0.12 ns slower than this one.
for {set round 1} {$round <= $::env(HMM_ECO_ROUNDS)} {incr round} {
  if {[sta::worst_slack_cmd max] * 1e9 >= $::env(HMM_ECO_SETUP_MARGIN) && [sta::endpoint_violation_count min] == 0 \
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 \
    && $bare_ports == 0} {
    break
  }
  set before [net_signatures $block]

  # EDITS
  # The margins stay small, so that the ECO does too. The hold margin covers
  # the typical corner, which the flow does not time.
  remove_fillers
  global_route -start_incremental
  buffer_ports $block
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

  mode_parasitics 6_0_round_$round
  timing_summary "After round $round"
  set bare_ports 0
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
foreach registers $loops {
  unset_path_exceptions -from $registers -to $registers
}


# SHIFT MODE
report_checks -path_delay min_max -scenes [get_scenes shift_*] -format end -group_path_count 3

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp -mode func $::env(RESULTS_DIR)/6_1_fill.sdc
