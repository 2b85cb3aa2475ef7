set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# BANK MACROS
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^(.*)[./]u_ram_(lo|hi)$} $name -> prefix half] || ![regexp {(\d+)} $prefix -> index]} {
    utl::error FLW 901 "Macro $name is not a bank memory."
  }
  dict set banks $index $half $inst
}
set bank_count [dict size $banks]
set master [[ord::get_db] findMaster $sram_master]
set strip_width [expr {[$master getHeight] / double($dbu)}]
set macro_length [expr {[$master getWidth] / double($dbu)}]
set stack_height [expr {2 * $macro_length}]

# OUTLINE INPUTS
set channel_width $::env(HMM_CHANNEL_WIDTH)
set power_gap $::env(HMM_POWER_GAP)
set west_width $::env(HMM_WEST_WIDTH)
set keepout_size $::env(HMM_KEEPOUT)
set margin_x [snap_up $::env(HMM_CORE_MARGIN) $site_width]
set margin_y [snap_up $::env(HMM_CORE_MARGIN) $row_height]
set pin_halo $::env(HMM_PIN_HALO)

# STANDARD-CELL AREA
# Flops are counted at the area of their scan twins, tie loads share a tie
# cell up to the tie fanout, and every signal port gets a buffer, because all of these are
# in place by global placement. Timing-driven placement replaces the buffers
# of synthesis by its own, which the repair allowance (a share of the logic,
# measured on a placed netlist) stands for.
set netlist_area 0.0
set scan_extra 0.0
set tie_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} {
    continue
  }
  set area [expr {[$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
  set name [$cell getName]
  if {[regexp {^sg13g2_tie(hi|lo)$} $name]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
      }
    }
    set tie_area [expr {$tie_area + ceil($loads / double($::env(HMM_TIE_FANOUT))) * $area}]
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set netlist_area [expr {$netlist_area + $area}]
  if {[regsub {^sg13g2_(dfrbpq?_[12])$} $name {sg13g2_s\1} twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    set scan_extra [expr {$scan_extra + ([$twin getWidth] - [$cell getWidth]) * [$twin getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
}
set port_buffer [[ord::get_db] findMaster $::env(HMM_PORT_BUFFER)]
set buffer_area [expr {[$port_buffer getWidth] * [$port_buffer getHeight] / double($dbu * $dbu)}]
set port_count [llength [$block getBTerms]]
set port_area [expr {$port_count * $buffer_area}]
set scan_buffer [[ord::get_db] findMaster $::env(HMM_SCAN_BUFFER)]
set scan_enable_area [expr {ceil($flop_count / 7.0) * [$scan_buffer getWidth] * [$scan_buffer getHeight] / double($dbu * $dbu)}]
set repair_area [expr {$netlist_area * $::env(HMM_REPAIR_ALLOWANCE) / 100.0}]
set cell_area [expr {$netlist_area + $scan_extra + $tie_area + $port_area + $scan_enable_area + $repair_area}]

# OUTLINE
# The die and core were fixed at RTL freeze, so the strips, channels and
# regions are laid out inside them and the utilization is what results.
set die_width $::env(HMM_DIE_WIDTH)
set die_height $::env(HMM_DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set macro_area [expr {2 * $bank_count * $strip_width * $macro_length}]
set strip_row [expr {$bank_count * $strip_width + ($bank_count / 2) * $channel_width + ($bank_count / 2 - 1) * $power_gap}]
set east_width [expr {$core_width - ($west_width - $margin_x) - $strip_row}]
set keepout_in_core [expr {($keepout_size - $margin_x) * ($keepout_size - $margin_y)}]
set band_height [expr {($core_height - $stack_height) / 2}]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area - $keepout_in_core)}]

puts "Floorplan in the fixed outline"
puts [format "  standard cells: netlist without buffers %.0f + scan twins %.0f + tie cells %.0f + port buffers %.0f" \
  $netlist_area $scan_extra $tie_area $port_area]
puts [format "    + scan enable tree %.0f + repair %.0f = %.0f um2" $scan_enable_area $repair_area $cell_area]
puts [format "  strip row: %d x %.2f + %d channels x %.1f + %d gaps x %.1f = %.2f um" \
  $bank_count $strip_width [expr {$bank_count / 2}] $channel_width [expr {$bank_count / 2 - 1}] $power_gap $strip_row]
puts [format "  core %.2f x %.2f um: west %.1f - margin %.2f + strip row %.2f + east %.2f" \
  $core_width $core_height $west_width $margin_x $strip_row $east_width]
puts [format "  die: %.2f x %.2f um, north and south bands %.1f um, expected utilization %.2f %%" \
  $die_width $die_height $band_height $utilization]
if {$band_height < 40} {
  utl::error FLW 902 "The bank stack leaves only [format %.1f $band_height] um for the link bands."
}
if {$east_width < 100} {
  utl::error FLW 903 "The strip row leaves only [format %.1f $east_width] um for the east region."
}

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]"

# MACRO PLACEMENT
# Even banks face east and odd banks face west, so that each pair shares
# the channel between them. R90 turns the pin edge of the memory to the east.
# Bank 0 stands just inside the west edge, clear of the keep-out below it,
# so that the channels take the width that a west region would leave idle.
set stack_bottom [expr {$margin_y + [snap_up $band_height $row_height]}]
set x [expr {$margin_x + [snap_up [expr {$west_width - $margin_x}] $site_width]}]
set blocked {}
for {set index 0} {$index < $bank_count} {incr index} {
  set orient [expr {$index % 2 == 0 ? "R90" : "R270"}]
  set y $stack_bottom
  foreach half {lo hi} {
    set inst [dict get $banks $index $half]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set y [expr {$y + $macro_length}]
  }
  if {$index % 2 == 0} {
    lappend blocked [list [expr {$x + $strip_width}] [expr {$x + $strip_width + $pin_halo}]]
    set x [snap_up [expr {$x + $strip_width + $channel_width}] $site_width]
  } else {
    lappend blocked [list [expr {$x - $pin_halo}] $x]
    if {$index < $bank_count - 1} {
      lappend blocked [list [expr {$x + $strip_width}] [expr {$x + $strip_width + $power_gap}]]
    }
    set x [snap_up [expr {$x + $strip_width + $power_gap}] $site_width]
  }
}

# PIN HALOS AND POWER GAPS
foreach span $blocked {
  lassign $span x_low x_high
  odb::dbBlockage_create $block [expr {round($x_low * $dbu)}] [expr {round($stack_bottom * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round(($stack_bottom + $stack_height) * $dbu)}]
}

# KEEP-OUT
# The monitor's corner is closed to cells, signal wires and the grid, so
# every routing layer of the block, Metal1 to TopMetal1, gets an obstruction
# there. TopMetal2 belongs to the chip.
set keepout [expr {round($keepout_size * $dbu)}]
odb::dbBlockage_create $block 0 0 $keepout $keepout
set grid_top [[ord::get_db_tech] findLayer TopMetal1]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$grid_top getRoutingLevel]} {
    odb::dbObstruction_create $block $layer 0 0 $keepout $keepout
  }
}
