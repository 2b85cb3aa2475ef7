set view $::env(HMM_HANDOFF_VIEW)
set folder $::env(HMM_HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set corner_libraries [dict create slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)]

# Each session loads one corner, because a timing model written with several
# corners loaded takes clock-to-output delays from the slowest of them.
if {[dict exists $corner_libraries $view]} {
  set libraries [dict get $corner_libraries $view]
} else {
  set libraries [dict get $corner_libraries slow]
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HMM_HANDOFF_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1

source [file join [file dirname [info script]] parasitics.tcl]

switch -- $view {
  slow - typ - fast {
    # PARASITICS
    # The typical view takes the nominal extraction unscaled.
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    if {$view eq "typ"} {
      write_spef $folder/${design}_typ.spef
    } else {
      write_spef $folder/work/${design}_nominal.spef
      set factor [dict get $::env(HMM_SPEF_SCALE) $view]
      scale_spef $folder/work/${design}_nominal.spef $folder/${design}_$view.spef $factor
    }

    # TIMING MODEL
    # The port drivers stay out of the model, or every arc from an input
    # would carry the driving cell's delay.
    set sdc [open $::env(HMM_SDC_FILE)]
    set text [read $sdc]
    close $sdc
    set stripped [open $folder/work/${design}_model.sdc w]
    foreach line [split $text "\n"] {
      if {![string match set_driving_cell* $line]} {
        puts $stripped $line
      }
    }
    close $stripped
    source $folder/work/${design}_model.sdc
    read_spef $folder/${design}_$view.spef
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$view $folder/${design}_$view.lib
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
  }
  func - shift {
    source [dict get $::env(HMM_MODE_SDC) $view]
    write_sdc -no_timestamp $folder/${design}_$view.sdc
  }
  abstract {
    # OBSTRUCTIONS
    # The keep-out's obstructions only keep the block's own cells, wires and
    # grid out of the corner, so this session drops them before the abstract
    # is written. The writer then covers the whole block on every layer that
    # holds a shape. On the signal layers that cover is cut back to leave the
    # keep-out open to the monitor's wires. TopMetal1 holds nothing but the
    # supply pins, so its cover is left out.
    foreach obstruction [$block getObstructions] {
      odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef -bloat_occupied_layers $folder/work/$design.lef
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set keepout $::env(HMM_KEEPOUT)
    set input [open $folder/work/$design.lef]
    set output [open $folder/$design.lef w]
    set layer ""
    set in_obstructions 0
    foreach line [split [string trimright [read $input] "\n"] "\n"] {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq "OBS"} {
        set in_obstructions 1
      } elseif {$in_obstructions && $words eq "END"} {
        set in_obstructions 0
      }
      if {!$in_obstructions || [lindex $words 0] ni {LAYER RECT}} {
        puts $output $line
        continue
      }
      if {[lindex $words 0] eq "LAYER"} {
        set layer [lindex $words 1]
        if {$layer ne "TopMetal1"} {
          puts $output $line
        }
        continue
      }
      if {$layer eq "TopMetal1"} {
        continue
      }
      lassign [lrange $words 1 4] x1 y1 x2 y2
      if {$x1 == 0 && $y1 == 0 && $x2 == $width && $y2 == $height} {
        puts $output [format "     RECT  %g 0 %g %g ;" $keepout $width $height]
        puts $output [format "     RECT  0 %g %g %g ;" $keepout $keepout $height]
      } else {
        puts $output $line
      }
    }
    close $input
    close $output

    # PIN ORDER
    # Pins are listed edge by edge, each edge in the order in which it is
    # walked round the block counter-clockwise from the south-west corner.
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      if {[$box yMin] <= [$die yMin]} {
        lappend rows [list 0 $x south $bterm $layer $x $y]
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend rows [list 1 $y east $bterm $layer $x $y]
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend rows [list 2 [expr {-$x}] north $bterm $layer $x $y]
      } else {
        lappend rows [list 3 [expr {-$y}] west $bterm $layer $x $y]
      }
    }
    set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]
    set output [open $folder/${design}_pins.txt w]
    puts $output [format "%-5s %-6s %-20s %-9s %-8s %10s %10s" order edge pin direction layer x_um y_um]
    set order 0
    foreach row $rows {
      lassign $row side key edge bterm layer x y
      puts $output [format "%-5d %-6s %-20s %-9s %-8s %10.3f %10.3f" $order $edge [$bterm getName] \
        [string tolower [$bterm getIoType]] $layer $x $y]
      incr order
    }
    close $output
    puts "Wrote [llength $rows] pins to $folder/${design}_pins.txt."
  }
  default {
    utl::error FLW 920 "Unknown hand-off view $view."
  }
}
