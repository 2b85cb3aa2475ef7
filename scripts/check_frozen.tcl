# Holds the final revision's layout to the base revision's: every pin, every
# memory's place and orientation, and every supply strap must be the same.
# Usage: tclsh scripts/check_frozen.tcl BASE.def FINAL.def [EDITS.tcl]
lassign $argv base_def final_def edits

proc section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text $start]
  if {$start < 0 || $end < 0} {
    return ""
  }
  return [string range $text [string first "\n" $text [expr {$start + 1}]] $end]
}

proc read_def {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set design [dict create pins {} macros {} straps {}]

  # PINS
  # A pin's statement spans several lines up to its semicolon.
  foreach statement [split [string map {"\n" " "} [section $text PINS]] ";"] {
      if {[regexp {^\s*- (\S+) .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} \
          $statement -> name layer x1 y1 x2 y2 x y orient]} {
        dict set design pins $name [list $layer $x1 $y1 $x2 $y2 $x $y $orient]
      }
  }

  # MEMORIES
  foreach line [split [section $text COMPONENTS] "\n"] {
    if {[string first " RM_" $line] >= 0 &&
        [regexp {^\s*- (\S+) (RM_\S+) .*\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
      dict set design macros $name [list $master $x $y $orient]
    }
  }

  # SUPPLY STRAPS
  # Every shape and via of the supply nets on Metal5 and TopMetal1, in the order written.
  set net ""
  set straps [dict create]
  foreach line [split [section $text SPECIALNETS] "\n"] {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    }
    if {[regexp {(?:ROUTED|NEW) (Metal5|TopMetal1) (\d+) \+ SHAPE (\S+) (.*)$} $line -> layer width kind shape]} {
      dict lappend straps $net [list $layer $width $kind [string trim $shape]]
    }
  }
  dict set design straps $straps
  return $design
}

set base [read_def $base_def]
set final [read_def $final_def]
if {$edits ne ""} {
  source $edits
}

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

proc compare {base final what} {
  set faults {}
  if {[dict size [dict get $base $what]] == 0} {
    lappend faults "no $what read from the base layout"
  }
  dict for {name value} [dict get $base $what] {
    if {![dict exists [dict get $final $what] $name]} {
      lappend faults "$name missing"
    } elseif {[dict get [dict get $final $what] $name] ne $value} {
      lappend faults "$name differs"
    }
  }
  dict for {name value} [dict get $final $what] {
    if {![dict exists [dict get $base $what] $name]} {
      lappend faults "$name added"
    }
  }
  return $faults
}

verdict pins [compare $base $final pins] "[dict size [dict get $base pins]] pins with the same layer, shape and place"
verdict macros [compare $base $final macros] "[dict size [dict get $base macros]] memories in the same place and orientation"
set strap_count 0
dict for {net shapes} [dict get $base straps] {
  incr strap_count [llength $shapes]
}
verdict straps [compare $base $final straps] "$strap_count Metal5 and TopMetal1 supply shapes and vias unchanged"
exit [expr {$failures > 0}]
