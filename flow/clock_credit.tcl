# Common-path credit of three path groups at SS (env LAYOUT_DEF, SPEF, SDC)
set flow_dir [file dirname [file normalize [info script]]]
cd [file dirname $flow_dir]
source [file join $flow_dir layout_views.tcl]

set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/func.sdc"}]
layout_views::read_extracted clock_credit SS $sdc

set groups [list scheduler u_ref_fill.slot* u_win_sched.* refill * u_ref_fill.* hint * u_hint_unit.*]
set failures 0
foreach {group from to} $groups {
  set sinks [get_cells -quiet $to]
  set ends [list -to $sinks]
  if {$from ne "*"} {
    lappend ends -from [get_cells -quiet $from]
  }
  if {[llength $sinks] == 0 || [llength [lindex $ends end]] == 0} {
    puts "clock_credit: FAIL $group: no cells match $from or $to"
    incr failures
    continue
  }
  sta::redirect_string_begin
  report_checks -path_delay max {*}$ends -format full_clock_expanded -digits 1
  set text [sta::redirect_string_end]
  set crpr ""
  set slack ""
  set clock_lines {}
  foreach line [split $text "\n"] {
    if {[regexp {clock reconvergence pessimism} $line]} {
      set crpr [lindex $line 0]
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      set slack $value
    }
    if {[regexp {^\s*[0-9.]+\s+([0-9.]+)\s+[v^]\s+(\S+/CLK)\s} $line -> arrival pin]} {
      lappend clock_lines [list $pin $arrival]
    }
  }
  if {$slack eq "" || $crpr eq ""} {
    puts "clock_credit: FAIL $group: no path, or no slack or pessimism line in the report"
    puts $text
    incr failures
    continue
  }
  set launch [lindex $clock_lines 0]
  set capture [lindex $clock_lines end]
  puts [format "clock_credit: %-9s slack %6s ps, credit %5s ps, launch %s at %s ps, capture %s at %s ps" \
    $group $slack $crpr [lindex $launch 0] [lindex $launch 1] [lindex $capture 0] [lindex $capture 1]]
}
if {$failures > 0} {
  exit 1
}
exit 0
