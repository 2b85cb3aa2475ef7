set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL IN THE KEEP-OUT
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
    $inst setLocation [expr {100 * $dbu}] [expr {100 * $dbu}]
    break
  }
}

# BANK 1 TURNED TO FACE EAST
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {1\D*u_ram_hi$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

# LINK PIN ON THE EAST EDGE
place_pin -pin_name {top_valid[0]} -layer Metal3 -location [list [expr {[[$block getDieArea] xMax] / $dbu}] 900] -force_to_die_boundary

# BROKEN SCAN CHAIN
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}
