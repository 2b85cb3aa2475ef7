read_db $::env(HMM_CHAIN_DB)

set block [ord::get_db_block]
set output [open $::env(HMM_CHAIN_FILE) w]

# Scan inputs and scan outputs reached from a net through buffers and inverters,
# each with the count of inversions on the way.
proc reach {net parity} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst $parity]
    } elseif {[regexp {_(buf|dlygate)[a-z0-9]*_} $cell] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found {*}[reach [[$inst findITerm X] getNet] $parity]
    } elseif {[regexp {_inv_} $cell] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[reach [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
    }
  }
  return $found
}

# CHAINS
set chains 0
set failures 0
foreach bterm [lsort -dictionary [lmap port [$block getBTerms] {$port getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  set parity 0
  set flops {}
  set visited [dict create]
  set end ""
  while {1} {
    set found [reach $net $parity]
    set next [lsearch -all -inline -index 0 $found flop]
    set ports [lsearch -all -inline -index 0 $found port]
    if {[llength $next] == 1 && [llength $ports] == 0} {
      lassign [lindex $next 0] kind flop parity
      if {[dict exists $visited $flop]} {
        set end "a loop at [$flop getName]"
        break
      }
      dict set visited $flop 1
      lappend flops [list [$flop getName] $parity]
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        set end "an open output at [$flop getName]"
        break
      }
      continue
    }
    if {[llength $next] == 0 && [llength $ports] == 1} {
      lassign [lindex $ports 0] kind port parity
      set end $port
    } else {
      set end "[llength $next] scan inputs and [llength $ports] ports"
    }
    break
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "Chain $chain: $bterm reaches $end after [llength $flops] flops."
    incr failures
    continue
  }
  puts $output "chain $chain length [llength $flops] inverted $parity"
  set position 0
  foreach item $flops {
    puts $output "  $position [lindex $item 0] [lindex $item 1]"
    incr position
  }
  puts "Chain $chain: [llength $flops] flops from $bterm to $end, inverted $parity."
  incr chains
}
close $output

if {$failures > 0 || $chains == 0} {
  puts "Scan chain trace failed: $failures broken chains."
  exit 1
}
puts "Wrote $chains chains to $::env(HMM_CHAIN_FILE)."
