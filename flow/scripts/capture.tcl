set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set pin_halo [expr {round($::env(HMM_PIN_HALO) * $dbu)}]

# B_DOUT CAPTURE REGISTERS
# Each read-data flop is fixed in the first free column beside its own pin,
# because the memory's clock-to-output leaves no time for a wire across the channel.
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  set macro_middle [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[$load getMTerm] eq "NULL" || [[$load getMTerm] getName] ne "D" || ![string match *rd_data_q* [$flop getName]]} {
        continue
      }
      set width [[$flop getMaster] getWidth]
      set row [expr {($pin_y - [$core yMin]) / $row_height}]
      set y [expr {[$core yMin] + $row * $row_height}]
      if {[$pin_box xMin] > $macro_middle} {
        set x [expr {[$macro_box xMax] + $pin_halo}]
        set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
      } else {
        set x [expr {[$macro_box xMin] - $pin_halo - $width}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      }
      $flop setOrient [expr {$row % 2 == 0 ? "R0" : "MX"}]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      incr placed
    }
  }
}
puts "Placed $placed read-data capture registers beside their memory pins."
