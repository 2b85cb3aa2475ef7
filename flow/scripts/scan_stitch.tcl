set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set band_height [expr {$::env(HMM_SCAN_BAND) * $dbu}]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The port buffer stands at the pin, moved inside the core, and placement
# legalizes it with the rest. Repairs must keep it.
proc buffer_port {bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(HMM_PORT_BUFFER)]
  set name [regsub -all {[][]} [$bterm getName] _]
  set outer [$bterm getNet]
  set inner [odb::dbNet_create $block ${name}port_net]
  set buffer [odb::dbInst_create $block $master ${name}port_buffer]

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
  $buffer setDoNotTouch 1
  return $buffer
}

proc serpentine_order {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 == 0 ? $x : -$x}] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# FLOPS BY CLOCK DOMAIN
set pclk_flops [dict create]
foreach cell [all_registers -clock pclk -cells] {
  dict set pclk_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set domain [dict create]
set clk_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $pclk_flops [$inst getName]]} {
    dict set domain $inst pclk
    lappend apb_flops $inst
  } else {
    dict set domain $inst clk
    lappend clk_flops $inst
  }
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes straight from a flop of the other clock, or from a tie
# cell as in a reset synchronizer, is kept off the end of its chain. The last
# flop drives scan_out directly, and a first stage may hold a metastable value
# after capture.
set first_stage [dict create]
dict for {inst flop_domain} $domain {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set source [net_driver $net]
  if {$source eq "NULL"} {
    continue
  }
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    dict set first_stage $inst 1
  } elseif {[dict exists $domain $source] && [dict get $domain $source] ne $flop_domain} {
    dict set first_stage $inst 1
  }
}

puts "[dict size $first_stage] synchronizer first stages are kept off the chain ends."

# CHAIN MEMBERSHIP
# The clk flops are cut into equal slices from west to east, one for each
# chain but the last, which holds the pclk domain alone.
set chains {}
set by_x [lmap item [lsort -integer -index 0 [lmap flop $clk_flops {list [lindex [inst_center $flop] 0] $flop}]] {lindex $item 1}]
set slices [expr {$chain_count - 1}]
set total [llength $by_x]
for {set slice 0} {$slice < $slices} {incr slice} {
  set first [expr {$slice * $total / $slices}]
  set last [expr {($slice + 1) * $total / $slices - 1}]
  lappend chains [serpentine_order [lrange $by_x $first $last] $band_height]
}
lappend chains [serpentine_order $apb_flops $band_height]

# STITCHING
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stage [lindex $flops $index]]} {
      break
    }
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

  # Follow the input port through its port buffer. The port had no loads
  # when the flow buffered the ports, so it usually gets its buffer here.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
  } else {
    set buffer [buffer_port $port]
  }
  $buffer setDoNotTouch 1
  set net [[$buffer findITerm X] getNet]

  set position 0
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set output [$flop findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
      $output connect $net
    }
    incr position
  }

  # Drive the output port, or its port buffer, from the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  set source [net_driver $old_net]
  if {$source ne "NULL" && [string match sg13g2_buf* [[$source getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
    set port_input [$source findITerm A]
    set old_net [$port_input getNet]
    $port_input disconnect
    $port_input connect $net
    $source setDoNotTouch 1
  } else {
    $port disconnect
    $port connect $net
    buffer_port $port
  }
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set tie [net_driver $old_net]
    if {$tie ne "NULL" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  puts [format "Scan chain %d: %d flops, %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# SCAN ENABLE TREE
# Buffers and inverters that placement already put on scan_en are taken out,
# and each load is sorted by the polarity it took. The loads are then grouped
# by location into sets of at most eight, each driven by a buffer on the load
# nearest its centre, level by level up to the port. Taking a load's place
# keeps the buffers out of the keep-out.
proc gather_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
      set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      lappend loads {*}[gather_loads $output [expr {$kind eq "inv" ? !$inverted : $inverted}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      $iterm disconnect
      lappend loads [concat [inst_center $inst] [list $iterm $inverted]]
    }
  }
  return $loads
}

proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $items]
  set half [expr {(([llength $sorted] + $limit - 1) / $limit + 1) / 2 * $limit}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc build_tree {root loads name} {
  set block [ord::get_db_block]
  set fanout $::env(HMM_SCAN_FANOUT)
  set master [[ord::get_db] findMaster $::env(HMM_SCAN_BUFFER)]
  set level 0
  set count 0
  while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach group [split_groups $loads $fanout] {
      set net [odb::dbNet_create $block "${name}_${level}_$index"]
      set buffer [odb::dbInst_create $block $master "${name}_buffer_${level}_$index"]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set middle_x [expr {$sum_x / [llength $group]}]
      set middle_y [expr {$sum_y / [llength $group]}]
      set nearest [lindex [lsort -integer -index 0 [lmap item $group {
        list [expr {abs([lindex $item 0] - $middle_x) + abs([lindex $item 1] - $middle_y)}] [lindex $item 0] [lindex $item 1]
      }]] 0]
      set x [expr {[lindex $nearest 1] - [$master getWidth] / 2}]
      set y [expr {[lindex $nearest 2] - [$master getHeight] / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      set input [$buffer findITerm A]
      lappend next [list [lindex $nearest 1] [lindex $nearest 2] $input]
      incr index
      incr count
    }
    set loads $next
    incr level
  }
  foreach item $loads {
    [lindex $item 2] connect $root
  }
  puts "Scan enable tree $name: $count buffers in $level levels."
}

set root [[$block findBTerm scan_en] getNet]
set port_loads [$root getITerms]
if {[llength $port_loads] == 1 && [string match sg13g2_buf* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set root [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
set true_loads {}
set inverted_loads {}
foreach item [gather_loads $root 0] {
  if {[lindex $item 3]} {
    lappend inverted_loads [lrange $item 0 2]
  } else {
    lappend true_loads [lrange $item 0 2]
  }
}

# Loads that take scan_en inverted share one inverter, with a tree of its own.
if {[llength $inverted_loads] > 0} {
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] scan_en_inverter]
  set inverted_net [odb::dbNet_create $block scan_en_inverted]
  [$inverter findITerm Y] connect $inverted_net
  set first [lindex $inverted_loads 0]
  $inverter setLocation [lindex $first 0] [lindex $first 1]
  $inverter setPlacementStatus PLACED
  lappend true_loads [list [lindex $first 0] [lindex $first 1] [$inverter findITerm A]]
  build_tree $inverted_net $inverted_loads scan_en_inverted
}
build_tree $root $true_loads scan_en
global_connect
source $::env(HMM_TIE_SHARE_TCL)

# LEGALIZATION
# The tree's buffers sit on top of their loads, and global placement leaves
# some cells across the keep-out edge, so all cells are legalized here.
detailed_placement
