# The flow sources this file inside a procedure, so the edge sizes are made global.
global die_width die_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set keepout_size $::env(HMM_KEEPOUT)

proc place_row {names layer edge first last} {
  global die_width die_height
  set count [llength $names]
  set pitch [expr {($last - $first) / double($count)}]
  set position [expr {$first + $pitch / 2}]
  foreach name $names {
    switch $edge {
      north {set location [list $position $die_height]}
      south {set location [list $position 0]}
      east {set location [list $die_width $position]}
      west {set location [list 0 $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.2 1.0} -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc link_pins {side link} {
  set names [list ${side}_valid\[$link\] ${side}_last\[$link\]]
  foreach {field width} {tag 5 row 4 segment 3 tot 64} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names ${side}_${field}\[[expr {$width * $link + $bit}]\]
    }
  }
  lappend names ${side}_ready\[$link\]
  return $names
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names $name\[$bit\]
  }
  return $names
}

# BANK SPANS
set spans [dict create]
set stack_bottom $die_height
set stack_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {(\d+)} [$inst getName] -> index
  set box [$inst getBBox]
  dict set spans $index [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  set stack_bottom [expr {min($stack_bottom, [$box yMin] / double($dbu))}]
  set stack_top [expr {max($stack_top, [$box yMax] / double($dbu))}]
}

# LINK PINS
# Link c sits over bank c and its half of the shared channel, and the
# bottom pins of link 0 start east of the keep-out.
set link_count [dict size $spans]
for {set link 0} {$link < $link_count} {incr link} {
  lassign [dict get $spans $link] bank_west bank_east
  if {$link % 2 == 0} {
    set first $bank_west
    set last [expr {($bank_east + [lindex [dict get $spans [expr {$link + 1}]] 0]) / 2}]
  } else {
    set first [expr {($bank_west + [lindex [dict get $spans [expr {$link - 1}]] 1]) / 2}]
    set last $bank_east
  }
  place_row [link_pins top $link] Metal4 north $first $last
  place_row [link_pins bottom $link] Metal4 south [expr {max($first, $keepout_size + 10)}] $last
}

# CLUSTER OUTPUT
# The output faces the north band, so that the merger gathers there and its
# queue does not reach down a channel to pins at mid-height.
set output_pins [concat m_axis_tvalid m_axis_tready [bus m_axis_tdata 64] m_axis_tlast]
set output_middle [expr {($stack_top + $die_height) / 2}]
set half_span [expr {[llength $output_pins] * 2.0}]
place_row $output_pins Metal3 east [expr {$output_middle - $half_span}] [expr {$output_middle + $half_span}]

# WEST EDGE
set middle [expr {$die_height / 2}]
# Bank 0 stands close to the west edge, so the clock enters at mid-height
# beside it for the trunk, and the other pins face the link bands: test and
# reset pins the south band above the keep-out, APB the north band.
place_row clk Metal3 west [expr {$middle - 2}] [expr {$middle + 2}]
set test_pins [concat [bus scan_in 8] [bus scan_out 8] scan_en test_mode rst_n presetn]
place_row $test_pins Metal3 west [expr {$keepout_size + 20}] [expr {$stack_bottom - 20}]
set apb_pins [concat pclk apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr]
place_row $apb_pins Metal3 west [expr {$stack_top + 20}] [expr {$stack_top + 20 + 3.0 * [llength $apb_pins]}]
