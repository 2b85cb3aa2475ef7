set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
# FEED POINTS
# The chip runs its TopMetal2 straps east to west, one per net every 200 um (VDD at
# y = 50 + 200k um, VSS at y = 150 + 200k um), and feeds each TopMetal1 strap of the
# same net where they cross.
set period 200.0
set out [open $::env(SOURCES) w]
foreach {net first} {VDD 50.0 VSS 150.0} {
  set points {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {[$box yMin] / double($dbu) + 1.0}]
      set top [expr {[$box yMax] / double($dbu) - 1.0}]
      for {set y $first} {$y < $die_top} {set y [expr {$y + $period}]} {
        if {$y > $bottom && $y < $top} {
          lappend points [list $y $x]
        }
      }
    }
  }
  set rows {}
  set line {}
  set row_y ""
  foreach point [lsort -real -index 0 [lsort -real -index 1 $points]] {
    lassign $point y x
    if {$row_y ne "" && $y != $row_y} {
      lappend rows "  [join $line {, }],"
      set line {}
    }
    set row_y $y
    lappend line [format {["TopMetal1", %.3f, %.3f]} $x $y]
  }
  lappend rows "  [join $line {, }],"
  puts $out "sources.$net = \["
  puts $out [join $rows "\n"]
  puts $out "\]"
  puts "$net: [llength $points] feed points"
}
close $out
