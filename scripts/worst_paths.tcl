# Lists the worst setup and hold path of each mode and corner from a sign-off run's timing reports, as rows of a
# reStructuredText table for the run records.
# Usage: tclsh scripts/worst_paths.tcl SIGNOFF_RUN_FOLDER
set folder [lindex $argv 0]
set reports [lsort [glob -nocomplain -directory $folder timing/*/*/setup.rpt timing/*/*/hold.rpt]]
if {[llength $reports] == 0} {
  puts stderr "no timing reports under $folder/timing"
  exit 1
}

puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
foreach heading {mode corner check "slack (ns)" group startpoint endpoint} {
  puts [expr {$heading eq "mode" ? "   * - $heading" : "     - $heading"}]
}

foreach report $reports {
  set parts [file split $report]
  set mode [lindex $parts end-2]
  set corner [lindex $parts end-1]
  set check [file rootname [lindex $parts end]]
  set file [open $report]
  set worst ""
  set start ""
  set end ""
  set group ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> end]} {
      continue
    }
    if {[regexp {^Path Group: (\S+)} $line -> group]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $group $start $end]
      }
    }
  }
  close $file
  if {$worst eq ""} {
    puts stderr "no path in $report"
    exit 1
  }
  lassign $worst slack group start end
  puts "   * - $mode"
  foreach value [list $corner $check [format %+.3f $slack] $group "``$start``" "``$end``"] {
    puts "     - $value"
  }
}
