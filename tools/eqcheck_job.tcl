# Job file of the equivalence check of a netlist with the RTL
# tclsh tools/eqcheck_job.tcl [-constant PORT=VALUE].. [-budget SECONDS] JOB REFERENCE NETLIST STAGES_DIR THREADS LIBRARIES..
# Paths of the reference, the netlist and the stages are taken as given,
# relative to the folder the check runs in.

set constants {}
set budget 900
while {[string match -* [lindex $argv 0]]} {
  switch -- [lindex $argv 0] {
    -constant {
      lappend constants [split [lindex $argv 1] =]
    }
    -budget {
      set budget [lindex $argv 1]
    }
    default {
      error "eqcheck_job: unknown option [lindex $argv 0]"
    }
  }
  set argv [lrange $argv 2 end]
}
lassign $argv job reference netlist stages_dir threads
set libraries [lrange $argv 5 end]

proc quoted {words} {
  set items {}
  foreach word $words {
    lappend items '$word'
  }
  return "\[[join $items {, }]\]"
}

set channel [open $job w]
puts $channel "input_paths:"
puts $channel "  - [quoted [list $reference $reference.boxes]]"
puts $channel "  - [quoted [list $netlist $reference.boxes]]"
puts $channel "verilog_design1_top: 'rse'"
puts $channel "verilog_design2_top: 'rse'"
puts $channel "liberty_files: [quoted $libraries]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
# Two clocks
puts $channel "clock: [quoted {clk dec_clk}]"
puts $channel "control_rule: off"
if {[llength $constants] > 0} {
  set pairs {}
  foreach constant $constants {
    lappend pairs "[lindex $constant 0]: [lindex $constant 1]"
  }
  puts $channel "constants: \{[join $pairs {, }]\}"
}
puts $channel "hints: [quoted [list $stages_dir]]"
puts $channel "report_json: 'report.json'"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: $budget"
close $channel
