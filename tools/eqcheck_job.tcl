# Job file of an equivalence check
# tclsh tools/eqcheck_job.tcl [-paired] [-hints DIR] [-constant PORT=VALUE].. [-budget SECONDS] JOB GOLDEN CANDIDATE THREADS LIBRARIES..
# Without -paired the golden is the reference of gatesyn ref, with its boxes.
# With -paired it is a netlist whose registers the candidate keeps by name.
# Paths are taken as given, relative to the folder the check runs in.

set paired 0
set hints {}
set constants {}
set budget 900
while {[string match -* [lindex $argv 0]]} {
  set option [lindex $argv 0]
  switch -- $option {
    -paired {
      set paired 1
      set argv [lrange $argv 1 end]
      continue
    }
    -hints {
      lappend hints [lindex $argv 1]
    }
    -constant {
      lappend constants [split [lindex $argv 1] =]
    }
    -budget {
      set budget [lindex $argv 1]
    }
    default {
      error "eqcheck_job: unknown option $option"
    }
  }
  set argv [lrange $argv 2 end]
}
lassign $argv job golden candidate threads
set libraries [lrange $argv 4 end]

proc quoted {words} {
  set items {}
  foreach word $words {
    lappend items '$word'
  }
  return "\[[join $items {, }]\]"
}

set channel [open $job w]
if {$paired} {
  puts $channel "input_paths: [quoted [list $golden $candidate]]"
} else {
  puts $channel "input_paths:"
  puts $channel "  - [quoted [list $golden $golden.boxes]]"
  puts $channel "  - [quoted [list $candidate $golden.boxes]]"
}
puts $channel "verilog_design1_top: 'rse'"
puts $channel "verilog_design2_top: 'rse'"
puts $channel "liberty_files: [quoted $libraries]"

# Registers
if {$paired} {
  # The flow copies clock gates to split their fanout (flow/cts_pre.tcl).
  # Read as enables, a copy needs no partner of its own.
  puts $channel "mode: strict"
  puts $channel "registers: paired"
  puts $channel "clock_gates: as_enables"
  puts $channel "no_guess: true"
} else {
  puts $channel "mode: replace"
  puts $channel "golden_x: free"
  puts $channel "coarse_cells: true"
}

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
if {[llength $hints] > 0} {
  puts $channel "hints: [quoted $hints]"
}
puts $channel "report_json: 'report.json'"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: $budget"
close $channel
