# Multiply every capacitance and resistance of a SPEF file by one factor.
proc scale_spef {source target factor} {
  set input [open $source]
  set output [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      switch -- [lindex [split $line] 0] {
        *CAP - *RES {
          set section value
        }
        *CONN - *END {
          set section ""
        }
        *D_NET {
          set fields [split $line]
          lset fields end [format %.6g [expr {[lindex $fields end] * $factor}]]
          set line [join $fields]
        }
      }
    } elseif {$section eq "value" && [llength $line] >= 3} {
      set fields [split [string trim $line]]
      lset fields end [format %.6g [expr {[lindex $fields end] * $factor}]]
      set line [join $fields]
    }
    puts $output $line
  }
  close $input
  close $output
}

# Extract once and give each corner the extraction scaled by its wire
# spread, high RC at the slow corner and low RC at the fast one. The files
# go once they are read, because each is some hundred megabytes.
proc corner_parasitics {folder stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $folder/${stem}_nominal.spef
  foreach {corner factor} $::env(HMM_SPEF_SCALE) {
    scale_spef $folder/${stem}_nominal.spef $folder/${stem}_$corner.spef $factor
    read_spef -corner $corner $folder/${stem}_$corner.spef
    file delete $folder/${stem}_$corner.spef
  }
  file delete $folder/${stem}_nominal.spef
}
