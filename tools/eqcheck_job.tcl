# Equivalence job for a netlist

# usage: tclsh tools/eqcheck_job.tcl JOB.yaml TOP CLOCKS THREADS BUDGET_S LIBERTY..
if {[llength $argv] < 6} {
  puts stderr "usage: tclsh tools/eqcheck_job.tcl JOB.yaml TOP CLOCKS THREADS BUDGET_S LIBERTY.."
  exit 2
}
set libraries [lassign $argv job top clocks threads budget]

# quote each library and clock for the lists
set quoted {}
foreach library $libraries {
  if {![file exists $library]} {
    puts stderr "eqcheck_job: no library $library"
    exit 1
  }
  lappend quoted '$library'
}
set clock_names [lmap clock [split $clocks ,] { format '%s' $clock }]

# Write the job. The inputs lie one folder below the job, in in/. The reference
# holds x where the RTL reads past an array's end, so such values are free.
set channel [open $job w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: dont_care"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join $clock_names {, }]\]"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "budget_wall_s: $budget"
puts $channel "threads: $threads"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"

# Leave glitches and crossings to the crossing check where clocks are several,
# since the checker's guard against them covers one clock only.
if {[llength $clock_names] > 1} {
  puts $channel "control_rule: off"
}
close $channel
puts "eqcheck_job: wrote $job"
