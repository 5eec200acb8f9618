# Tap balance of the eight-tap distribution (from cts.tcl)
set block [ord::get_db_block]

# Register clock pins below each tap
proc ::balance_registers {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
          set output [$other getNet]
        }
      }
      if {$output ne ""} {
        lappend pending $output
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

proc ::balance_figures {} {
  set figures {}
  foreach name [lsort -dictionary [lmap tap [get_cells clk_tap_*] {get_full_name $tap}]] {
    set net [[[ord::get_db_block] findInst $name] findITerm Y]
    set arrivals [lmap pin [::balance_registers [$net getNet]] {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    lappend figures [list $name $mean [get_property [get_pins $name/Y] arrival_max_rise]]
  }
  return $figures
}

set stage_time 24.0
for {set round 0} {$round < 6} {incr round} {
  set figures [::balance_figures]
  set latest [tcl::mathfunc::max {*}[lmap figure $figures {lindex $figure 1}]]
  set added 0
  foreach figure $figures {
    lassign $figure name mean arrival
    puts [format "clock_balance: round %d %s arrival %.1f, register mean %.1f ps, lead %.1f ps" \
      $round $name $arrival $mean [expr {$latest - $mean}]]
    if {$latest - $mean > $stage_time / 2} {
      set input [get_pins $name/A]
      unset_dont_touch [get_nets -of_objects $input]
      unset_dont_touch [get_cells $name]
      set place [[$block findInst $name] getLocation]
      set dbu [$block getDbUnitsPerMicron]
      set buffer [insert_buffer -load_pins $input -buffer_cell BUFx16f_ASAP7_75t_SL \
        -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]] \
        -buffer_name clk_match -net_name clk_match]
      set_dont_touch $buffer
      set_dont_touch [get_cells $name]
      set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
