# ECO on the routed layout, ahead of the fill cells (PRE_FILLCELL_TCL)
source [file join [file dirname [info script]] corner_timing.tcl]
set ::eco_report [file join $::env(REPORTS_DIR) 5_3_eco.txt]
set ::eco_spef [file join $::env(RESULTS_DIR) 5_3_eco.spef]

proc ::eco_figures {label} {
  set lines [::corner_figures $label]
  set out [open $::eco_report a]
  puts $out [join $lines \n]
  close $out
  foreach line $lines {
    puts "eco: $line"
  }
}

# Footprint and place of each instance
# A change of threshold flavour keeps the footprint, so its wires stand.
proc ::eco_footprint {inst} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} footprint
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}
proc ::eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [::eco_footprint $inst]
  }
  return $masters
}

file delete $::eco_report
set_propagated_clock [all_clocks]

# A route with open nets gets no ECO: its repair would only route the crowded
# places again
if {![design_is_routed]} {
  set out [open $::eco_report w]
  puts $out "no ECO: the route leaves open nets"
  close $out
  puts "eco: no ECO, the route leaves open nets"
  return
}

::extract_corners $::env(RCX_RULES) $::eco_spef

# Constraints read again on the routed tree. The ones carried from the clock
# tree stage keep that stage's reference register for the port budgets.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
::read_corner_parasitics $::eco_spef
::eco_figures before

set hold_margin 0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set before [::eco_masters]

# Hold repair on the extracted figures
# Setup is not repaired in this round, because its new and resized cells
# get longer wires from the router than the repair assumed; the routed
# repair below routes and extracts after each of its rounds.
global_route -start_incremental

# Input ports that reach logic with no buffer between get one: the
# placement's timing repair can fold a port buffer into the logic
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_buffer]
    puts "eco: [$bterm getName] reached logic with no buffer; [get_full_name $buffer] added"
  }
}

# Registers and memories keep their masters: a resized register takes its
# clock leaf with it into the new route, and the tree's balance with it
set_dont_touch [all_registers -cells]

# Slew is repaired behind the weak hold cells, and hold once more because the
# slew repair may swap a cell to a faster flavour.
repair_timing -hold -hold_margin $hold_margin -verbose
repair_design -slew_margin 10
repair_timing -hold -hold_margin $hold_margin -verbose
unset_dont_touch [all_registers -cells]

# Legalize, route and extract the changes
# Unchanged cells are locked while legalizing, so that no clock buffer moves.
proc ::eco_route_changes {before label} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [::eco_footprint $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Nets of added, resized or moved cells lose their wires and are routed again
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [::eco_footprint $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set clock_nets [lmap net [dict values $touched] {expr {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL" ? [$net getName] : [continue]}}]
  puts "eco: [dict size $touched] nets to route again, [llength $clock_nets] of them clock nets ([lrange $clock_nets 0 4])"
  global_route -end_incremental

  if {[dict size $touched]} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
    if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
      lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    if {[info exists ::env(OR_SEED)]} {
      lappend route_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$route_args

    ::extract_corners $::env(RCX_RULES) $::eco_spef
    ::eco_figures $label
  }
}

::eco_route_changes $before after

# Slew again on the extracted wires
# A slew buffer in front of a new hold cell gets its wire only from the route
# above, which can be long.
# Inverters and buffers whose net's slew passes the repairs' target take
# the next larger drive of their flavour first. On a routed net a stronger
# driver keeps the wire, where the repair's buffers split it and add their
# own delay. The router's timer reads slews on long wires well under
# sign-off's (a BUFx2 over 161 um of wire: 151 against 351 ps), so a driver
# of drive 1 or 2 also takes the next size when its net spans over 100 um,
# and one of drive 3 over 200 um.
# Worst slew on the nets that an instance drives, at the driver and loads
proc ::eco_net_slew {inst} {
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach pin_iterm [[$iterm getNet] getITerms] {
      set pin [get_pins -quiet "[[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
  }
  return $slew
}

proc ::eco_upsize_slow_drivers {limit span_limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sizes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> kind size fast flavour]} {
        dict lappend sizes $kind$fast/$flavour [list $size [$master getName]]
      }
    }
  }
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> kind size fast flavour]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || "CLOCK" in [list [$input getSigType] [$output getSigType]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin_iterm [$output getITerms] {
      lassign [[$pin_iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {[::eco_net_slew $inst] <= $limit && ($size > 3 || $span <= $span_limit * max(1, $size - 1))} {
      continue
    }
    foreach candidate [lsort -integer -index 0 [dict get $sizes $kind$fast/$flavour]] {
      if {[lindex $candidate 0] > $size} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $candidate 1]]
        incr resized
        break
      }
    }
  }
  puts "eco: $resized inverters and buffers sized up for slew or span"
}

set before [::eco_masters]
global_route -start_incremental
set_dont_touch [all_registers -cells]
::eco_upsize_slow_drivers 288.0 100
repair_design -slew_margin 10
if {[::eco_masters] ne $before} {
  repair_timing -hold -hold_margin $hold_margin -verbose
  unset_dont_touch [all_registers -cells]
  ::eco_route_changes $before "after slew"
} else {
  unset_dont_touch [all_registers -cells]
  global_route -end_incremental
  puts "eco: no slew to repair on the extracted wires"
}

# Setup and hold repair on the extracted wires, in rounds that route and
# extract again, by the script that ECO_ROUTED_REPAIR_TCL names. Registers
# keep their masters, so that no clock leaf moves.
if {[info exists ::env(ECO_ROUTED_REPAIR_TCL)] && $::env(ECO_ROUTED_REPAIR_TCL) ne ""} {
  set_dont_touch [all_registers -cells]
  source $::env(ECO_ROUTED_REPAIR_TCL)
  unset_dont_touch [all_registers -cells]
  ::extract_corners $::env(RCX_RULES) $::eco_spef
  ::eco_figures "after routed repair"
}

# Leakage recovery on the extracted wires
# SLVT data cells whose worst path keeps ECO_RECOVER_MARGIN ps take their
# LVT twin, which keeps the footprint and the wires. Swaps are undone, the
# least slack first, while setup at SS is under the margin or under what it
# was before, and where the LVT twin's output slew passes 288 ps. Registers,
# gates and every driver of a clock net keep their masters, and the tree its
# balance.
if {[info exists ::env(ECO_RECOVER_POWER)] && $::env(ECO_RECOVER_POWER) > 0} {
  set margin $::env(ECO_RECOVER_MARGIN)
  foreach name [::timing_corners] {
    if {[string map {slow SS fast FF} $name] eq "SS"} {
      set corner $name
    }
  }
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> footprint] || [regexp {^ICG} $master] || [$inst isDoNotTouch]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${footprint}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
      continue
    }
    set slack ""
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
      set pin_slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack eq "" || $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {!$clocked && $slack ne "" && $slack > 2 * $margin} {
      lappend candidates [list $slack $inst $master $twin]
    }
  }
  set floor [expr {min($margin, [worst_slack -max -corner $corner])}]
  set candidates [lsort -real -decreasing -index 0 $candidates]
  foreach candidate $candidates {
    [lindex $candidate 1] swapMaster [lindex $candidate 3]
  }
  set swapped [llength $candidates]
  while {$swapped > 0 && [worst_slack -max -corner $corner] < $floor} {
    set undo [expr {max(1, $swapped / 8)}]
    for {set index [expr {$swapped - $undo}]} {$index < $swapped} {incr index} {
      set candidate [lindex $candidates $index]
      [lindex $candidate 1] swapMaster [[ord::get_db] findMaster [lindex $candidate 2]]
    }
    incr swapped -$undo
  }

  # Swaps that leave a driven net over the slew limit less the repairs'
  # 10% margin are undone: an LVT driver of a long net can pass 320 ps where
  # its SLVT twin did not
  set slew_limit 288.0
  set kept 0
  set slew_undone 0
  for {set index 0} {$index < $swapped} {incr index} {
    lassign [lindex $candidates $index] slack inst master twin
    if {[::eco_net_slew $inst] > $slew_limit} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr slew_undone
    } else {
      incr kept
    }
  }
  puts "eco: leakage recovery put $kept of [llength $candidates] SLVT data cells with over [expr {2 * $margin}] ps of slack on LVT ($slew_undone undone for slew over $slew_limit ps)"
  puts "eco: worst max slew slack [format %.1f [sta::max_slew_check_slack]] ps"
  ::eco_figures "after leakage recovery"
}
