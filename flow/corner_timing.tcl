# Extracted parasitics and slack for each corner of a timing session

# The router's timer gives scene objects, OpenROAD's the names
proc ::timing_corners {} {
  lmap scene [sta::scenes] { expr {[catch {$scene name} name] ? $scene : $name} }
}

# The extraction reaches the timer only through a SPEF. Each corner reads the
# file under its own name, so that no corner keeps estimates from before.
proc ::read_corner_parasitics {spef} {
  foreach corner [::timing_corners] {
    read_spef -corner $corner $spef
  }
}

proc ::extract_corners {rules spef} {
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    error "extraction failed: $message"
  }
  write_spef $spef
  ::read_corner_parasitics $spef
}

# Every connected driver must have parasitics; open outputs (a half adder's
# unused carry, say) have no wire to annotate.
proc ::check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "no parasitic annotation report"
  }
  set bare 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $line]]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr bare
    }
  }
  if {$bare} {
    error "$bare connected drivers have no parasitics"
  }
}

# One line a corner: LABEL CORNER wns WNS tns TNS whs WHS ths THS, in ps.
# wns and whs are the worst setup and hold slack (negative when missed), tns
# and ths the sums of the missed ones. The flow's corners slow and fast are
# written SS and FF. A corner whose figures are missing stops the caller.
proc ::corner_figures {label} {
  ::check_annotation
  set lines {}
  foreach corner [::timing_corners] {
    set figures {}
    foreach {name side} {wns max tns max whs min ths min} {
      if {[string index $name 0] eq "w"} {
        set value [worst_slack -$side -corner $corner]
      } else {
        set value [total_negative_slack -$side -corner $corner]
      }
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "$label $corner has no $name ($value)"
      }
      lappend figures $name [format %.2f $value]
    }
    lappend lines [join [list $label [string map {slow SS fast FF} $corner] {*}$figures]]
  }
  return $lines
}
