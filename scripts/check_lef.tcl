# Obstruction layers and keep-out of the hand-off abstract.
# Usage: tclsh scripts/check_lef.tcl LEF KEEPOUT_UM [FAULT_SCRIPT]

lassign $argv lef_file keepout fault_script
set handle [open $lef_file]
set text [read $handle]
close $handle
if {$fault_script ne ""} {
  source $fault_script
}

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set cut_layers {Via1 Via2 Via3 Via4}
set failures 0

proc verdict {name faults detail} {
  global failures
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: [llength $faults] faults, such as [lrange $faults 0 4]"
  }
}

# MACRO, PINS AND OBSTRUCTIONS
# Every LAYER statement is taken with the section it stands in, a pin's
# PORT or the OBS block.
set macro_count 0
set section ""
set layer ""
set obstructions {}
set pin_layers {}
set unparsed {}
foreach line [split $text "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO { incr macro_count }
    PIN { set section pin }
    OBS { set section obs }
    END {
      if {$section eq "obs" && [llength $words] == 1} {
        set section ""
      }
    }
    LAYER {
      set layer [lindex $words 1]
      if {$section eq "pin"} {
        dict set pin_layers $layer 1
      }
    }
    RECT {
      if {$section eq "obs"} {
        if {[llength $words] != 6 || ![string is double -strict [lindex $words 1]]} {
          lappend unparsed [string trim $line]
        } else {
          lappend obstructions [list $layer {*}[lrange $words 1 4]]
        }
      }
    }
    POLYGON {
      if {$section eq "obs"} {
        lappend unparsed [string trim $line]
      }
    }
  }
}

verdict parse [concat [expr {$macro_count == 1 ? {} : "macros=$macro_count"}] $unparsed] \
  "one macro, [llength $obstructions] obstruction rectangles"

# OBSTRUCTION LAYERS
# The block obstructs its signal layers and their cuts. TopMetal1 holds only
# the supply pins, and TopMetal2 belongs to the chip.
set layer_faults {}
set obstructed {}
foreach rect $obstructions {
  set name [lindex $rect 0]
  dict set obstructed $name 1
  if {$name ni $signal_layers && $name ni $cut_layers} {
    lappend layer_faults "$name obstruction"
  }
}
foreach name $signal_layers {
  if {![dict exists $obstructed $name]} {
    lappend layer_faults "no $name obstruction"
  }
}
if {[dict exists $pin_layers TopMetal2]} {
  lappend layer_faults "TopMetal2 pin"
}
verdict layers $layer_faults "obstructions on [lsort [dict keys $obstructed]]"

# KEEP-OUT
# No obstruction may enter the keep-out, so that the monitor's wires can.
set keepout_faults {}
foreach rect $obstructions {
  lassign $rect name x1 y1 x2 y2
  if {min($x1, $x2) < $keepout && min($y1, $y2) < $keepout} {
    lappend keepout_faults "$name {$x1 $y1 $x2 $y2}"
  }
}
verdict keepout $keepout_faults "no obstruction in the ${keepout} um corner"

if {$failures > 0} {
  puts "LEF CHECK FAIL: $failures of 4"
  exit 1
}
puts "LEF CHECK PASS"
