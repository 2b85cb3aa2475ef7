# One memory moved by one site and one output pin moved by one track.
set name [lindex [dict keys [dict get $final macros]] 0]
lassign [dict get $final macros $name] master x y orient
dict set final macros $name [list $master [expr {$x + 480}] $y $orient]

set name m_axis_tvalid
set pin [dict get $final pins $name]
lset pin 6 [expr {[lindex $pin 6] + 420}]
dict set final pins $name $pin
