lassign $argv netlist work stages findings threads
set libraries [lrange $argv 5 end]
set work [file normalize $work]
file mkdir $work/in

# NETLIST WITHOUT SCAN OUTPUTS
# Stitched chains drive scan_out, which the RTL ties low, so the port is taken off both designs.
set source [open $netlist r]
set text [read $source]
close $source
set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\M} $header "" header
regsub {\mscan_out\s*,} $header "" header
set text "$header[string range $text [expr {$header_end + 1}] end]"
regsub {output\s+(\[[0-9]+:[0-9]+\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text
set copy [open $work/in/net.v w]
puts -nonewline $copy $text
close $copy

# UNKNOWN VALUES OF THE RTL
# Where the reference holds an x (an undriven net, a full or parallel case), the netlist may take any value there.
set golden_x free
set source [open $findings r]
foreach line [split [read $source] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $source

# JOB
# Both clocks are listed, and the control rule is off because it cannot be kept across two clocks.
set quoted [lmap library $libraries { string cat ' [file normalize $library] ' }]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'hmm_top'"
puts $job "verilog_design2_top: 'hmm_top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'pclk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['[file normalize $stages]'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: equiv.log"
close $job
