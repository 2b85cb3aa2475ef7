read_db $::env(HMM_LAYOUT_DB)
if {[info exists ::env(HMM_CHECK_EDITS)] && $::env(HMM_CHECK_EDITS) ne ""} {
  source $::env(HMM_CHECK_EDITS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(HMM_KEEPOUT) * $dbu)}]
set top_signal_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
set failures 0

proc verdict {name faults detail} {
  global failures
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: [llength $faults] faults, such as [lrange $faults 0 4]"
  }
}

proc in_keepout {x1 y1 x2 y2} {
  global keepout
  return [expr {min($x1, $x2) < $keepout && min($y1, $y2) < $keepout}]
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# SIGNAL WIRES
# Each routed net is walked segment by segment. A segment or via in the
# keep-out and any shape above the top signal layer is a fault.
set keepout_faults {}
set layer_faults {}
set wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wires
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set operation [$decoder next]
    if {$operation == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [$decoder getLayer]
    if {$operation in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
      continue
    }
    if {$operation ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      continue
    }
    set point [$decoder getPoint]
    if {[$layer getRoutingLevel] > [$top_signal_layer getRoutingLevel]} {
      lappend layer_faults "[$net getName] on [$layer getName]"
    }
    if {$last eq ""} {
      set last $point
    }
    if {[in_keepout {*}$last {*}$point]} {
      lappend keepout_faults "[$net getName] at [um [lindex $point 0]] [um [lindex $point 1]]"
    }
    set last $point
  }
}
verdict signal-layers $layer_faults "$wires routed nets on $::env(MAX_ROUTING_LAYER) and below"

# KEEP-OUT
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend keepout_faults [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        lappend keepout_faults "[$net getName] strap at [um [$shape xMin]] [um [$shape yMin]]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend keepout_faults [$bterm getName]
      }
    }
  }
}
verdict keep-out $keepout_faults "no cell, signal wire, strap or pin in [um $keepout] x [um $keepout] um"

# TOPMETAL2
# No shape of the block may use TopMetal2: wires, straps, pins and the
# layouts of the cells and memories placed in it.
set faults {}
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [$shape getTechVia] ne "NULL"} {
        set layers [list [[$shape getTechVia] getTopLayer]]
      } elseif {[$shape isVia]} {
        set layers [list [[$shape getBlockVia] getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      if {$top_layer in $layers} {
        lappend faults "[$net getName] strap"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_layer} {
        lappend faults "pin [$bterm getName]"
      }
    }
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq $top_layer} {
      lappend faults "cell $name"
      break
    }
  }
}
verdict topmetal2 $faults "no wire, strap, pin or cell shape on TopMetal2"

if {$failures > 0} {
  puts "Layout check failed: $failures of 3 groups."
  exit 1
}
puts "Layout check passed."
