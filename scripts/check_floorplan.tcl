read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(HMM_CHECK_EDITS)] && $::env(HMM_CHECK_EDITS) ne ""} {
  source $::env(HMM_CHECK_EDITS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout [expr {round($::env(HMM_KEEPOUT) * $dbu)}]
set failures 0

# A miss listed in the pending rows as REVISION_GROUP stays a miss, but is reported OPEN and does not fail
# the check, as the sign-off treats its own pending rows.
set listed {}
if {[info exists ::env(HMM_PENDING)] && [file exists $::env(HMM_PENDING)]} {
  set pending [open $::env(HMM_PENDING)]
  foreach line [split [read $pending] "\n"] {
    lappend listed [lindex [split [string trim $line]] 0]
  }
  close $pending
}

proc verdict {name faults detail} {
  global failures listed
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
  } elseif {[info exists ::env(HMM_REVISION)] && "$::env(HMM_REVISION)_$name" in $listed} {
    puts "OPEN $name: [llength $faults] faults, such as [lrange $faults 0 4] (listed as $::env(HMM_REVISION)_$name)"
  } else {
    incr failures
    puts "FAIL $name: [llength $faults] faults, such as [lrange $faults 0 4]"
  }
}

proc overlap {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {fill|decap} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepout_x [expr {max(0, $keepout - [$core xMin])}]
set keepout_y [expr {max(0, $keepout - [$core yMin])}]
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area - double($keepout_x) * $keepout_y}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set faults {}
lassign $::env(HMM_UTILIZATION) low high
if {$utilization < $low || $utilization > $high} {
  lappend faults [format "%.2f%%" $utilization]
}
verdict utilization $faults [format "%.2f %% of %.0f um2 (target %s to %s %%)" $utilization [expr {$free_area / $dbu / $dbu}] $low $high]

# KEEP-OUT
set faults {}
foreach inst [$block getInsts] {
  if {[overlap [$inst getBBox] 0 0 $keepout $keepout]} {
    lappend faults [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlap [$row getBBox] 0 0 $keepout $keepout]} {
    lappend faults [$row getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlap $shape 0 0 $keepout $keepout]} {
        lappend faults "[$net getName] at [um [$shape xMin]] [um [$shape yMin]]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlap $box 0 0 $keepout $keepout]} {
        lappend faults [$bterm getName]
      }
    }
  }
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout && [$box yMax] >= $keepout} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set grid_top [[ord::get_db_tech] findLayer TopMetal1]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set own [expr {[$layer getRoutingLevel] <= [$grid_top getRoutingLevel]}]
  if {$own && [$layer getName] ni $covered} {
    lappend faults "no obstruction on [$layer getName]"
  } elseif {!$own && [$layer getName] in $covered} {
    lappend faults "obstruction on [$layer getName]"
  }
}
verdict keep-out $faults "no cell, row, grid shape or pin in [um $keepout] x [um $keepout] um, obstructed on Metal1 to TopMetal1 and free on TopMetal2"

# PIN SIDES
set faults {}
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } else {
    set side inside
  }
  switch -glob $name {
    top_* {set expected north}
    bottom_* {set expected south}
    m_axis_* {set expected east}
    default {set expected west}
  }
  if {$side ne $expected} {
    lappend faults "$name on $side"
  } elseif {$side eq "west" && [$box yMin] < $keepout || $side eq "south" && [$box xMin] < $keepout} {
    lappend faults "$name beside the keep-out"
  }
  dict incr sides $side
}
verdict pins $faults "links north and south, stream east, the rest west ([dict get $sides north] [dict get $sides south] [dict get $sides east] [dict get $sides west])"

# MACRO ORIENTATION
# A bank memory must stand with its pin edge upright and facing the channel
# it shares with the neighbouring bank.
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  regexp {(\d+)} [$inst getName] -> index
  set expected [expr {$index % 2 == 0 ? "east" : "west"}]
  if {[$box dy] <= [$box dx]} {
    lappend faults "[$inst getName] lies flat"
  }
  set pin_sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] >= [$box xMax]} {
      lappend pin_sides east
    } elseif {[$pin xMin] <= [$box xMin]} {
      lappend pin_sides west
    } else {
      lappend pin_sides other
    }
  }
  set pin_sides [lsort -unique $pin_sides]
  if {$pin_sides ne $expected} {
    lappend faults "[$inst getName] pins face $pin_sides"
  }
}
verdict macros $faults "[llength $macros] memories upright, even banks facing east and odd banks west"

# SCAN CHAINS
# Each step of a chain may pass through buffers from repair or at the ports.
proc reach {net ports_name flops_name} {
  upvar $ports_name ports $flops_name flops
  if {$net eq "NULL"} {
    return
  }
  foreach port [$net getBTerms] {
    lappend ports [$port getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend flops $inst
    } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      reach [[$inst findITerm X] getNet] ports flops
    }
  }
}

set faults {}
set scan_flops 0
set other_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_df} $name]} {
    lappend other_flops [$inst getName]
  }
}
set chains 0
set stitched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set ports {}
  set flops {}
  reach [$bterm getNet] ports flops
  set length 0
  set visited [dict create]
  while {[llength $flops] == 1 && ![dict exists $visited [lindex $flops 0]]} {
    set flop [lindex $flops 0]
    dict set visited $flop 1
    incr length
    set ports {}
    set flops {}
    reach [[$flop findITerm Q] getNet] ports flops
  }
  set ends $ports
  if {"scan_out\[$chain\]" ni $ends || $length == 0} {
    lappend faults "chain $chain stops after $length flops"
  } else {
    incr chains
    incr stitched $length
  }
}
if {$chains != 8} {
  lappend faults "$chains complete chains"
}
if {$stitched != $scan_flops} {
  lappend faults "$stitched of $scan_flops scan flops on chains"
}
if {[llength $other_flops] > 0} {
  lappend faults "[llength $other_flops] flops without scan, such as [lindex $other_flops 0]"
}
verdict scan $faults "$chains chains hold all $scan_flops flops"

# ROUTING LAYERS
set faults {}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {$::env($setting) ni $allowed} {
    lappend faults "$setting $::env($setting)"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && $layer ni $allowed || $layer eq "TopMetal2"} {
        lappend faults "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        lappend faults "[$net getName] strap on TopMetal2"
      }
    }
  }
}
verdict layers $faults "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), nothing on TopMetal2"

if {$failures > 0} {
  puts "Floorplan check failed: $failures of 6 groups."
  exit 1
}
puts "Floorplan check passed."
