set block [ord::get_db_block]

# Late rising arrival of the clock at a pin, from the timer's own report.
proc clock_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 4 $pin
  }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

# Registers that feed a memory input, through logic of a few levels.
proc input_cone {iterm depth registers_name} {
  upvar $registers_name registers
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 4} {
    return
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set registers [$inst getName] [$inst findITerm CLK]
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          input_cone $input [expr {$depth + 1}] registers
        }
      }
    }
  }
}

# Registers that capture a memory output, through buffers only.
proc output_loads {net registers_name} {
  upvar $registers_name registers
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set registers [$inst getName] [$inst findITerm CLK]
    } elseif {[regexp {_buf_} [[$inst getMaster] getName]]} {
      output_loads [[$inst findITerm X] getNet] registers
    }
  }
}

# INTERFACE REGISTERS BY BANK
set bank_registers [dict create]
set bank_clock_pins [dict create]
set memory_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {(\d+)} [$inst getName] -> bank
  set registers [dict create]
  if {[dict exists $bank_registers $bank]} {
    set registers [dict get $bank_registers $bank]
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$pin in {A_CLK B_CLK}} {
      dict lappend bank_clock_pins $bank $iterm
    } elseif {[$iterm isInputSignal]} {
      input_cone $iterm 0 registers
      lappend memory_inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      output_loads [$iterm getNet] registers
    }
  }
  dict set bank_registers $bank $registers
}

# INSERTION DELAY AND SKEW
puts "Clock insertion delay and skew at the register clock pins (late rising arrival, ns)"
puts [format "  %-6s %-6s %8s %8s %8s %8s %8s" corner clock registers min mean max skew]
foreach scene $::env(CORNERS) {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
      }
      set arrival [clock_arrival $pin $scene]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    lassign [statistics $arrivals] low mean high
    puts [format "  %-6s %-6s %8d %8.3f %8.3f %8.3f %8.3f" $scene $clock_name [llength $arrivals] \
      $low $mean $high [expr {$high - $low}]]
  }
}

# MEMORY CLOCK ADVANCE
puts "Memory clock advance: mean arrival at the interface registers of a bank less the latest arrival at its memory clock pins (ns)"
puts [format "  %-6s %4s %9s %10s %9s %9s" corner bank registers registers memory advance]
foreach scene $::env(CORNERS) {
  set advances {}
  foreach bank [lsort -integer [dict keys $bank_registers]] {
    set arrivals {}
    foreach iterm [dict values [dict get $bank_registers $bank]] {
      set arrival [clock_arrival [sta::db_to_sta_pin $iterm] $scene]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set memory {}
    foreach iterm [dict get $bank_clock_pins $bank] {
      lappend memory [clock_arrival [sta::db_to_sta_pin $iterm] $scene]
    }
    set memory_late [tcl::mathfunc::max {*}$memory]
    set mean [lindex [statistics $arrivals] 1]
    set advance [expr {$mean - $memory_late}]
    lappend advances $advance
    puts [format "  %-6s %4d %9d %10.3f %9.3f %9.3f" $scene $bank [llength $arrivals] $mean $memory_late $advance]
  }
  lassign [statistics $advances] low mean high
  puts [format "  %-6s  all advance %.3f to %.3f, mean %.3f" $scene $low $high $mean]
}

# HOLD AT THE MEMORY INPUTS
# Run ahead of hold repair, this counts the inputs that the advance leaves
# short of the margin, each of which would get delay cells.
set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
foreach scene $::env(CORNERS) {
  set short 0
  set worst inf
  foreach iterm $memory_inputs {
    with_output_to_variable text {
      report_checks -path_delay min -to [sta::db_to_sta_pin $iterm] -scenes $scene -format slack_only -digits 4
    }
    if {[regexp {(-?[0-9]+\.[0-9]+)} $text -> slack]} {
      set worst [expr {min($worst, $slack)}]
      if {$slack < $margin} {
        incr short
      }
    }
  }
  puts [format "Memory inputs below the hold margin of %.2f ns at %s: %d of %d, worst slack %.3f ns" \
    $margin $scene $short [llength $memory_inputs] $worst]
}
