# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set ::grid_step [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]

proc on_grid {value} {
  return [expr {round($value / $::grid_step) * $::grid_step}]
}

# RAIL POSITIONS
# The lowest row and the cells' own supply pins tell which net runs along
# the core's bottom edge. Rails alternate every row height from there.
set bottom_row ""
foreach row [$block getRows] {
  if {$bottom_row eq "" || [lindex [$row getOrigin] 1] < [lindex [$bottom_row getOrigin] 1]} {
    set bottom_row $row
  }
}
set site [$bottom_row getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set power_on_top ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {$power_on_top ne "" || [$master getType] ne "CORE" || [$master getSite] ne $site} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "POWER"} {
        set pin_box [$mterm getBBox]
        set power_on_top [expr {[$pin_box yMin] + [$pin_box yMax] > [$master getHeight]}]
      }
    }
  }
}
set flipped [expr {[$bottom_row getOrient] eq "MX"}]
set ground_rail [expr {[lindex [$bottom_row getOrigin] 1] / double($dbu) - $core_bottom}]
if {$power_on_top == $flipped} {
  set ground_rail [expr {$ground_rail + $row_height}]
}

# MEMORY STRIPS
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set strip_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend strip_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set strip_edges [lsort -unique -real -index 0 $strip_edges]
if {[llength $strip_edges] < 3} {
  utl::error FLW 910 "The grid needs at least three memory strips, found [llength $strip_edges]."
}

# TOPMETAL1 STRAPS
# Pairs of a ground and a power strap, nine pairs per bank pair (two strips,
# their channel and a power gap), centred half a pitch off each channel's
# centre line. A 150 um channel then holds two pairs, every strip is crossed
# by three pairs away from its edges, and the power strap of the pair nearest
# each memory's pin edge crosses its short VDD! bars. Side by side, the two
# straps of a pair block fewer Metal2 and Metal4 routing cells than straps
# spread at half pitch.
set pair_period [expr {[lindex $strip_edges 2 0] - [lindex $strip_edges 0 0]}]
set tm1_pitch [on_grid [expr {$pair_period / 9.0}]]
set tm1_width 2.2
set tm1_gap 2.2
set pair_step [expr {$tm1_width + $tm1_gap}]
set channel_centre [expr {([lindex $strip_edges 0 1] + [lindex $strip_edges 1 0]) / 2.0}]
set tm1_offset [on_grid [expr {fmod($channel_centre + $tm1_pitch / 2 - $pair_step / 2 - $core_left, $tm1_pitch)}]]
set ground_start [expr {$core_left + $tm1_offset}]
set power_start [expr {$ground_start + $pair_step}]

proc first_strap {start left pitch width} {
  set index [expr {ceil(($left + $width / 2 - $start) / $pitch)}]
  return [expr {$start + $index * $pitch}]
}

# PIN-SIDE BARS
# A channel of another width can move the power straps off the short VDD!
# bars, which then reach the grid only through the memory itself.
set master [[ord::get_db] findMaster $sram_master]
set bar_depth 0.0
foreach mpin [[$master findMTerm VDD!] getMPins] {
  foreach shape [$mpin getGeometry] {
    if {[$shape yMax] < [$master getHeight] && [$shape yMax] / double($dbu) > $bar_depth} {
      set bar_depth [expr {[$shape yMax] / double($dbu)}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R90"} {
    set bars_left [expr {[$box xMax] / double($dbu) - $bar_depth}]
  } else {
    set bars_left [expr {[$box xMin] / double($dbu)}]
  }
  if {[first_strap $power_start $bars_left $tm1_pitch $tm1_width] + $tm1_width / 2 > $bars_left + $bar_depth} {
    utl::warn FLW 911 "No power strap crosses the pin-side VDD! bars of [$inst getName]."
  }
}

# EDGE PAIRS
# The pattern follows the channels, so the outermost pair can stand up to a
# pitch from the core edge, where the port buffers are. One more pair is
# added in the space left at each edge, if it fits.
set tm1_spacing [expr {[[[ord::get_db_tech] findLayer TopMetal1] getSpacing] / double($dbu)}]
set west_strap [expr {min([first_strap $ground_start $core_left $tm1_pitch $tm1_width], \
  [first_strap $power_start $core_left $tm1_pitch $tm1_width])}]
set east_strap $core_left
foreach start [list $ground_start $power_start] {
  set last [first_strap $start [expr {$core_right - $tm1_pitch}] $tm1_pitch $tm1_width]
  if {$last + $tm1_width / 2 > $core_right} {
    set last [expr {$last - $tm1_pitch}]
  }
  set east_strap [expr {max($east_strap, $last)}]
}
set edge_pairs {}
set room [expr {$west_strap - $tm1_width / 2 - $tm1_spacing - $core_left}]
if {$room >= 2 * $tm1_width + $tm1_gap} {
  lappend edge_pairs [on_grid [expr {$core_left + $room / 2 - $pair_step / 2}]]
}
set room [expr {$core_right - ($east_strap + $tm1_width / 2 + $tm1_spacing)}]
if {$room >= 2 * $tm1_width + $tm1_gap} {
  lappend edge_pairs [on_grid [expr {$core_right - $room / 2 - $pair_step / 2}]]
}

# ROWS OUT OF REACH
# A row piece that is not crossed by a strap of each net would leave one of
# its rails unconnected. Slivers of this kind lie in the power gaps between
# back-to-back strips and beside the keep-out, and are removed before any
# cell is placed. A wider piece means that the pattern misses a placement
# area, which stops the flow.
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [expr {[$box xMin] / double($dbu)}]
  set row_right [expr {[$box xMax] / double($dbu)}]
  set nets_reached 0
  foreach start [list $ground_start $power_start] {
    if {[first_strap $start $row_left $tm1_pitch $tm1_width] + $tm1_width / 2 <= $row_right} {
      incr nets_reached
    }
  }
  if {$nets_reached < 2} {
    if {$row_right - $row_left > $tm1_pitch / 2} {
      utl::error FLW 912 "Row [$row getName] at x [format %.2f $row_left] um is not crossed by a strap of each net."
    }
    odb::dbRow_destroy $row
    incr removed_rows
  }
}

# METAL5 STRAPS
# Each strap lies midway between a ground rail and a power rail. A strap
# over a rail would block that rail's stacked via to TopMetal1 (PDN-0179).
# The straps tie the TopMetal1 pairs into a mesh but change the static drop
# by less than 0.1 mV, so they are kept narrow and sparse: one pair every
# eighteen row pairs takes 2.5% of the Metal5 tracks outside the strips, and
# none over them.
set m5_width 1.0
set m5_pitch [expr {36 * $row_height}]
set m5_offset [expr {$ground_rail + $row_height / 2.0}]

# STANDARD-CELL GRID
# No ring: the block pins are the TopMetal1 straps, and TopMetal2 is left to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -offset $m5_offset -starts_with GROUND
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -spacing $tm1_gap -offset $tm1_offset -starts_with GROUND
foreach centre $edge_pairs {
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -spacing $tm1_gap -offset [expr {$centre - $core_left}] -number_of_straps 1 -starts_with GROUND
}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# MEMORY GRID
# Turned by 90 degrees, the memories' Metal4 supply bars run east to west
# under the TopMetal1 straps, which reach them through stacked vias. Two rows
# of cuts a bar keep the Metal5 pads of these vias to a third of the bar's
# height, so that more Metal5 tracks cross the strips. A memory draws under
# a milliampere, so the cuts carry little.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1} -max_rows 2

puts [format "Grid: TopMetal1 pairs %.2f um every %.2f um from %.2f um, edge pairs at {%s}, Metal5 %.2f um every %.2f um from %.2f um, %d rows removed" \
  $tm1_width $tm1_pitch $tm1_offset $edge_pairs $m5_width $m5_pitch $m5_offset $removed_rows]
