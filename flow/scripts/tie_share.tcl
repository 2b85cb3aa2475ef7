set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout $::env(HMM_TIE_FANOUT)
set tie_reach [expr {round($::env(HMM_TIE_REACH) * $dbu)}]

# TIE SHARING
# The floorplan gives each constant load a tie cell of its own. Ties of one
# kind whose loads lie in one square of HMM_TIE_REACH are merged, up to
# HMM_TIE_FANOUT loads a tie, and the kept tie moves to its loads' centre.
# Ties that drive a port or carry a fixed placement keep their own net.
set shared_before 0
set shared_after 0
foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master || [$inst isDoNotTouch]
        || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0 || [llength $loads] >= $tie_fanout} {
      continue
    }
    set x 0
    set y 0
    foreach load $loads {
      set box [[$load getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    dict lappend bins "[expr {$x / $tie_reach}] [expr {$y / $tie_reach}]" [list $x $y $inst $net $loads]
    incr shared_before
  }

  dict for {key entries} $bins {
    set group {}
    set group_loads 0
    foreach entry [concat [lsort -integer -index 0 $entries] [list {}]] {
      set count [expr {$entry eq {} ? 0 : [llength [lindex $entry 4]]}]
      if {$entry ne {} && $group_loads + $count <= $tie_fanout} {
        lappend group $entry
        incr group_loads $count
        continue
      }

      # Merge the group into its first tie
      lassign [lindex $group 0] x y keeper keeper_net
      set points [list [list $x $y [llength [lindex $group 0 4]]]]
      foreach member [lrange $group 1 end] {
        lassign $member member_x member_y member_inst member_net member_loads
        foreach load $member_loads {
          $load disconnect
          $load connect $keeper_net
        }
        odb::dbInst_destroy $member_inst
        odb::dbNet_destroy $member_net
        lappend points [list $member_x $member_y [llength $member_loads]]
      }
      set sum_x 0
      set sum_y 0
      foreach point $points {
        lassign $point px py weight
        incr sum_x [expr {$px * $weight}]
        incr sum_y [expr {$py * $weight}]
      }
      $keeper setLocation [expr {$sum_x / $group_loads}] [expr {$sum_y / $group_loads}]
      $keeper setPlacementStatus PLACED
      incr shared_after

      set group [expr {$entry eq {} ? {} : [list $entry]}]
      set group_loads $count
    }
  }
}
puts "Tie sharing: $shared_before tie cells into $shared_after, at most $tie_fanout loads within $::env(HMM_TIE_REACH) um"
