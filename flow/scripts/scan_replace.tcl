set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# The scan twin has the same pins plus SCD and SCE, which the database cannot
# swap in place, so each flop is rebuilt under its own name. SCD stays open
# until the chains are stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regsub {^sg13g2_(dfrbpq?_[12])$} $cell {sg13g2_s\1} twin_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  dict incr swapped $cell
}
dict for {cell count} $swapped {
  puts "Replaced $count $cell with its scan twin."
}
