# CONSTRAINTS WITH THE TREE
# The shift constraints are timed beside the functional ones in scenes of
# their own, so that repair also sees the scan ports.
set ::clock_tree_built 1
read_sdc -mode func $::env(HMM_SDC_FILE)
read_sdc -mode shift [dict get $::env(HMM_MODE_SDC) shift]
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_mode func

# The flow leaves scan enable free, so that the shift paths from each flop to
# the next one's scan input get hold repair as well.
unset_case_analysis [get_ports scan_en]

# FANOUT OF THE TREE
# The tree builder keeps its leaves within the cluster size but may give the
# root of a small tap more children than the library's fanout limit. Such a
# net gets one more level, its loads split by position under new buffers.
set block [ord::get_db_block]
set limit $::env(CTS_CLUSTER_SIZE)
set tap_master [[ord::get_db] findMaster $::env(HMM_TAP_BUFFER)]
set split 0
foreach net [$block getNets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= $limit} {
    continue
  }
  if {![string match clk* [$driver getName]] && [[$driver getMaster] getName] ne $::env(HMM_CLOCK_GATE)} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * [llength $loads] / $groups}] \
      [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set buffer [odb::dbInst_create $block $tap_master clk_split_$split]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clk_split_${split}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    incr split
  }
}
global_connect
puts "Tree fanout: $split buffers added under nets above $limit loads."

# BALANCE
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement

# TRUNK KEPT AS BUILT
# The memory clock advance rests on these cells, so repair must not resize
# or remove them.
set_dont_touch [get_cells {clk_feed_* clk_trunk_* clk_column_* clk_tap_* clk_bank_* clk_pad_* clk_split_*}]

# PORT BUFFERS KEPT
# Repair would otherwise take out a port buffer that it finds too slow.
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set cells [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $cells] == 1 && [regexp {^sg13g2_(buf|inv)_} [[[lindex $cells 0] getMaster] getName]]} {
    [lindex $cells 0] setDoNotTouch 1
  }
}

# CLOCK FIGURES
# The report runs ahead of repair, so that it shows the hold left at the
# memory inputs by the tree alone.
estimate_parasitics -placement
source [file join [file dirname [info script]] report_clock.tcl]

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
