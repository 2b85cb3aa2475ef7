set block [ord::get_db_block]
set scene $::env(HMM_BALANCE_CORNER)
set tolerance $::env(HMM_BALANCE_TOLERANCE)
set advance $::env(HMM_MACRO_CLOCK_ADVANCE)

# Late rising arrival of clk at a pin, empty for pins of other clocks.
proc late_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 4 $pin
  }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

# Clock pins of registers and memories below a tree net, through the tree's
# buffers. A clock gate is a group of its own, so it ends the walk.
proc tree_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output "NULL"
    foreach candidate {X Y} {
      if {[$inst findITerm $candidate] ne "NULL"} {
        set output [$inst findITerm $candidate]
      }
    }
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      lappend pins $iterm
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pins {*}[tree_sinks [$output getNet]]
    }
  }
  return $pins
}

proc group_mean {pins scene} {
  set sum 0.0
  set count 0
  foreach iterm $pins {
    set arrival [late_arrival [sta::db_to_sta_pin $iterm] $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : ""}]
}

# GROUPS
# Each register tap, each clock gate and each memory clock buffer is a group,
# timed by the mean arrival at its own registers or memories. Delay goes in
# ahead of the group's root pin.
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_tap_*_gates $name]} {
    continue
  }
  if {[string match clk_tap_* $name] || [string match clk_bank_* $name]} {
    set sinks [tree_sinks [[$inst findITerm X] getNet]]
    set root [$inst findITerm A]
  } elseif {[[$inst getMaster] getName] eq $::env(HMM_CLOCK_GATE)} {
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    set root [$inst findITerm CLK]
  } else {
    continue
  }
  if {[llength $sinks] > 0} {
    dict set groups $name [list $root $sinks]
  }
}

# DELAY PADDING
# Early register groups get delay cells ahead of their root pin until they
# arrive with the latest group at the balance corner. A memory group is padded
# only while it leads the latest register group by more than the planned
# advance at every corner, so that the advance holds at each corner as a
# least value. Cell delays start from rough values and are then measured.
set scenes [lsort -unique [concat $scene [dict keys $advance]]]
set estimates [dict create]
foreach {cell delay} $::env(HMM_BALANCE_CELLS) {
  foreach corner $scenes {
    dict set estimates $cell $corner $delay
  }
}
set padding 0
for {set round 1} {$round <= $::env(HMM_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set means [dict create]
  set latest [dict create]
  foreach corner $scenes {
    dict set latest $corner 0.0
    dict for {name group} $groups {
      set mean [group_mean [lindex $group 1] $corner]
      if {$mean eq ""} {
        continue
      }
      dict set means $name $corner $mean
      if {![string match clk_bank_* $name]} {
        dict set latest $corner [expr {max([dict get $latest $corner], $mean)}]
      }
    }
  }
  set earliest inf
  dict for {name corners} $means {
    if {![string match clk_bank_* $name]} {
      set earliest [expr {min($earliest, [dict get $corners $scene])}]
    }
  }
  puts [format "Balance round %d: register groups from %.3f to %.3f ns at %s" \
    $round $earliest [dict get $latest $scene] $scene]

  set inserted {}
  dict for {name corners} $means {
    set deficits [dict create]
    if {[string match clk_bank_* $name]} {
      dict for {corner lead} $advance {
        dict set deficits $corner [expr {[dict get $latest $corner] - $lead - [dict get $corners $corner]}]
      }
    } else {
      dict set deficits $scene [expr {[dict get $latest $scene] - [dict get $corners $scene]}]
    }
    set choice ""
    foreach cell [dict keys $estimates] {
      set fits 1
      dict for {corner deficit} $deficits {
        if {$deficit <= $tolerance || [dict get $estimates $cell $corner] > $deficit + $tolerance} {
          set fits 0
        }
      }
      if {$fits && ($choice eq "" || [dict get $estimates $cell $scene] > [dict get $estimates $choice $scene])} {
        set choice $cell
      }
    }
    if {$choice eq ""} {
      continue
    }
    set input [lindex [dict get $groups $name] 0]
    set root [$input getInst]
    set net [$input getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $choice] clk_pad_${padding}]
    $cell setLocation {*}[$root getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set padded [odb::dbNet_create $block clk_pad_${padding}_net]
    $padded setSigType CLOCK
    [$cell findITerm X] connect $padded
    $input disconnect
    $input connect $padded
    lappend inserted $cell
    incr padding
  }
  if {[llength $inserted] == 0} {
    break
  }

  # Measured delays of this round's cells replace the estimates.
  estimate_parasitics -placement
  foreach corner $scenes {
    set measured [dict create]
    foreach cell $inserted {
      set in [late_arrival [sta::db_to_sta_pin [$cell findITerm A]] $corner]
      set out [late_arrival [sta::db_to_sta_pin [$cell findITerm X]] $corner]
      dict lappend measured [[$cell getMaster] getName] [expr {$out - $in}]
    }
    dict for {cell delays} $measured {
      dict set estimates $cell $corner [tcl::mathfunc::max {*}$delays]
    }
  }
}
global_connect
puts "Clock balance: $padding delay cells."
