set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# STRAP ON TOPMETAL2
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] [expr {1000 * $dbu}] [expr {500 * $dbu}] \
  [expr {1010 * $dbu}] [expr {900 * $dbu}] STRIPE

# FILL CELL IN THE KEEP-OUT
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {100 * $dbu}] [expr {100 * $dbu}]
    break
  }
}

# SIGNAL WIRE INTO THE KEEP-OUT
set net [odb::dbNet_create $block keepout_fault]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint [expr {240 * $dbu}] [expr {300 * $dbu}]
$encoder addPoint [expr {240 * $dbu}] [expr {200 * $dbu}]
$encoder end

# SIGNAL WIRE ON TOPMETAL1
set net [odb::dbNet_create $block top_layer_fault]
set wire [odb::dbWire_create $net]
$encoder begin $wire
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint [expr {1200 * $dbu}] [expr {600 * $dbu}]
$encoder addPoint [expr {1300 * $dbu}] [expr {600 * $dbu}]
$encoder end
