# The flow sources this file inside a procedure, so the variables that the
# procedures below share are declared global.
global block dbu blocked clearance channel_x middle_y trunk_master trunk_buffers channel_inputs channel_nets

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster $::env(HMM_TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(HMM_TAP_BUFFER)]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# BANK STRIPS AND CHANNELS
set strips [dict create]
set stack_bottom [$core yMax]
set stack_top [$core yMin]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {(\d+)} [$inst getName] -> bank
  set box [$inst getBBox]
  dict set strips $bank [list [$box xMin] [$box xMax]]
  set stack_bottom [expr {min($stack_bottom, [$box yMin])}]
  set stack_top [expr {max($stack_top, [$box yMax])}]
  lappend macros $inst
}
set bank_count [dict size $strips]
set channel_count [expr {$bank_count / 2}]
if {$channel_count & ($channel_count - 1)} {
  utl::error FLW 910 "The trunk needs a power of two channels, not $channel_count."
}
set channel_x {}
for {set channel 0} {$channel < $channel_count} {incr channel} {
  set west_edge [lindex [dict get $strips [expr {2 * $channel}]] 1]
  set east_edge [lindex [dict get $strips [expr {2 * $channel + 1}]] 0]
  lappend channel_x [expr {($west_edge + $east_edge) / 2}]
}
set west_x [expr {([$core xMin] + [lindex [dict get $strips 0] 0]) / 2}]
set east_x [expr {([lindex [dict get $strips [expr {$bank_count - 1}]] 1] + [$core xMax]) / 2}]
set middle_y [expr {($stack_bottom + $stack_top) / 2}]
set north_y [expr {($stack_top + [$core yMax]) / 2}]
set south_y [expr {([$core yMin] + $stack_bottom) / 2}]
set keepout [um $::env(HMM_KEEPOUT)]

# Buffers that the ideal geometry puts on a strip or into a power gap move
# sideways to the nearest free column, so they never land on a blockage.
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearance [um $::env(HMM_PIN_HALO)]

proc inside {x y} {
  global blocked clearance
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $clearance && $x < $x2 + $clearance && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

proc free_spot {x y} {
  global blocked clearance
  if {![inside $x $y]} {
    return [list $x $y]
  }
  set best $x
  set best_distance inf
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    foreach candidate [list [expr {$x1 - 2 * $clearance}] [expr {$x2 + 2 * $clearance}]] {
      if {abs($candidate - $x) < $best_distance && ![inside $candidate $y]} {
        set best $candidate
        set best_distance [expr {abs($candidate - $x)}]
      }
    }
  }
  return [list $best $y]
}

proc add_buffer {master name x y input_net} {
  global block
  lassign [free_spot $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# CLOCK SINKS
# Every register, clock gate and memory clock pin hangs on the port net or on
# one buffer behind it. They come off here and go to the taps below.
set root_net [[$block findBTerm clk] getNet]
set loads [$root_net getITerms]
if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set root_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
set sinks {}
set macro_pins {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  } else {
    lappend sinks $iterm
  }
}
set sinks_count [llength $sinks]

# FEED FROM THE WEST PIN
# Repeaters carry the clock from the pin at mid-height to the centre of the
# channel row, no more than one spacing apart.
set spacing [um $::env(HMM_TRUNK_SPACING)]
set pin_box [[$block findBTerm clk] getBBox]
set x [$pin_box xMax]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set centre_x [expr {([lindex $channel_x 0] + [lindex $channel_x end]) / 2}]
set steps [expr {max(1, int(ceil(double($centre_x - $x) / $spacing)))}]
set net $root_net
for {set step 1} {$step <= $steps} {incr step} {
  set x_step [expr {$x + ($centre_x - $x) * $step / $steps}]
  set net [add_buffer $trunk_master clk_feed_$step $x_step $middle_y $net]
}
set trunk_buffers $steps

# TRUNK
# A binary tree over the channels keeps the way from the centre to every
# channel the same length. Each node sits halfway between its two children.
proc trunk_level {channels input_net level} {
  global channel_x middle_y trunk_master trunk_buffers channel_inputs channel_nets
  if {[llength $channels] == 1} {
    set channel [lindex $channels 0]
    dict set channel_inputs $channel $input_net
    dict set channel_nets $channel [add_buffer $trunk_master clk_column_channel_$channel \
      [lindex $channel_x $channel] $middle_y $input_net]
    incr trunk_buffers
    return
  }
  set half [expr {[llength $channels] / 2}]
  foreach part [list [lrange $channels 0 [expr {$half - 1}]] [lrange $channels $half end]] {
    set first [lindex $channel_x [lindex $part 0]]
    set last [lindex $channel_x [lindex $part end]]
    if {[llength $part] == 1} {
      trunk_level $part $input_net [expr {$level + 1}]
    } else {
      set net [add_buffer $trunk_master clk_trunk_${level}_[lindex $part 0] \
        [expr {($first + $last) / 2}] $middle_y $input_net]
      incr trunk_buffers
      trunk_level $part $net [expr {$level + 1}]
    }
  }
}
set channel_inputs [dict create]
set channel_nets [dict create]
set channels {}
for {set channel 0} {$channel < $channel_count} {incr channel} {
  lappend channels $channel
}
trunk_level $channels $net 0

# COLUMN BUFFERS AND TAPS
# Every channel, and the west and east regions beside the outer channels, get
# a column buffer on the same trunk level. It feeds register taps in both
# bands, over the middle of each memory and at mid-height, and one tap for
# the column's clock gates. The gates thus sit one level above the registers
# of the other taps, which keeps the gated registers near the same latency.
# A tap in the keep-out is left out.
set columns {}
for {set channel 0} {$channel < $channel_count} {incr channel} {
  lappend columns [lindex $channel_x $channel] channel_$channel [dict get $channel_inputs $channel] [dict get $channel_nets $channel]
}
lappend columns $west_x west [dict get $channel_inputs 0] {}
lappend columns $east_x east [dict get $channel_inputs [expr {$channel_count - 1}]] {}
set upper_y [expr {($middle_y + $stack_top) / 2}]
set lower_y [expr {($middle_y + $stack_bottom) / 2}]
set taps {}
set gate_taps {}
foreach {x region input_net column_net} $columns {
  if {$column_net eq ""} {
    set column_net [add_buffer $trunk_master clk_column_$region $x $middle_y $input_net]
    incr trunk_buffers
  }
  foreach {y band} [list $north_y north $upper_y upper $middle_y middle $lower_y lower $south_y south] {
    if {$x < $keepout && $y < $keepout} {
      continue
    }
    lappend taps [list $x $y ${region}_$band $column_net]
  }
  lappend gate_taps [list $x $middle_y ${region}_gates $column_net]
}

# MERGER TAP
# The merger's registers lie across two channels. They share one tap at
# their centre, fed from the nearest channel, so that the delay padding and
# the buffers above it are common to both ends of the merger's paths and
# add no on-chip variation there.
set tap_sinks [dict create]
set merger_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match u_merger.* [$inst getName]] && [[$inst getMaster] getName] ne $::env(HMM_CLOCK_GATE)} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    lappend merger_sinks $iterm
  }
}
if {[llength $merger_sinks] > 0} {
  set merger_x [expr {round($sum_x / [llength $merger_sinks])}]
  set merger_y [expr {round($sum_y / [llength $merger_sinks])}]
  set nearest 0
  for {set channel 1} {$channel < $channel_count} {incr channel} {
    if {abs([lindex $channel_x $channel] - $merger_x) < abs([lindex $channel_x $nearest] - $merger_x)} {
      set nearest $channel
    }
  }
  set merger_tap [list $merger_x $merger_y merger [dict get $channel_nets $nearest]]
  dict set tap_sinks merger $merger_sinks
}
set in_merger [dict create]
foreach iterm $merger_sinks {
  dict set in_merger $iterm 1
}

foreach iterm $sinks {
  if {[dict exists $in_merger $iterm]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach tap $taps {
    lassign $tap x y name
    set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $name
    }
  }
  if {[[[$iterm getInst] getMaster] getName] eq $::env(HMM_CLOCK_GATE)} {
    regsub {_[a-z]+$} $best _gates best
  }
  dict lappend tap_sinks $best $iterm
}
if {[info exists merger_tap]} {
  lappend taps $merger_tap
}

set tap_nets {}
foreach tap [concat $taps $gate_taps] {
  lassign $tap x y name column_net
  if {![dict exists $tap_sinks $name]} {
    continue
  }
  set net [add_buffer $tap_master clk_tap_$name $x $y $column_net]
  foreach iterm [dict get $tap_sinks $name] {
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  puts [format "Tap %-16s %5d sinks at %7.1f %7.1f um" $name [llength [dict get $tap_sinks $name]] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# MEMORY CLOCKS
# A_CLK and B_CLK of both memories of a bank hang on one buffer beside the
# bank's pin edge, fed one trunk level above the column buffers and so ahead
# of every register. The balance after the tree pads this buffer until the
# memories lead their interface registers by the planned advance, which pays
# for the memories' input hold.
set bank_pins [dict create]
foreach iterm $macro_pins {
  regexp {(\d+)} [[$iterm getInst] getName] -> bank
  dict lappend bank_pins $bank $iterm
}
set macro_buffers 0
dict for {bank pins} $bank_pins {
  set channel [expr {$bank / 2}]
  lassign [dict get $strips $bank] west_edge east_edge
  set x [expr {$bank % 2 == 0 ? $east_edge + 4 * $clearance : $west_edge - 4 * $clearance}]
  set net [add_buffer $tap_master clk_bank_$bank $x $middle_y [dict get $channel_inputs $channel]]
  foreach iterm $pins {
    $iterm connect $net
  }
  incr macro_buffers
}

global_connect
puts "Clock trunk: $trunk_buffers trunk buffers, [llength $tap_nets] taps for $sinks_count sinks,\
  $macro_buffers memory clock buffers for [llength $macro_pins] pins."

# TREE BUILDER SETTINGS
# Only the tap nets and the nets behind clock gates are handed to the tree
# builder, which would otherwise rebuild the trunk. pclk has no trunk and is
# built from its port.
set clock_nets $tap_nets
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(HMM_CLOCK_GATE)} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets [$gated getName]
    }
  }
}
set apb_net [[$block findBTerm pclk] getNet]
set loads [$apb_net getITerms]
if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set apb_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
lappend clock_nets [$apb_net getName]

# The flow calls the tree builder with CTS_ARGS right after this file, so the
# net list travels in that variable.
set arguments [list -clk_nets $clock_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -repair_clock_nets]
if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} {
  lappend arguments -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
if {[info exists ::env(CTS_BUF_LIST)]} {
  lappend arguments -buf_list $::env(CTS_BUF_LIST)
}
set ::env(CTS_ARGS) $arguments
