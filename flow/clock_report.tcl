# Insertion delay and skew of the built clock tree (SS unless CORNER is given), against the specification's limits
# LAYOUT_DEF=layout.def [SPEF=layout.spef] [SDC=constraints/func.sdc] [CORNER=FF] openroad -no_init -exit flow/clock_report.tcl
set flow_dir [file dirname [file normalize [info script]]]
cd [file dirname $flow_dir]
source [file join $flow_dir layout_views.tcl]
source [file join $flow_dir scan_rules.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0

proc fail {message} {
  global failures
  puts "clock_report: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "clock_report: ok   $message"
}

proc note {message} {
  puts "clock_report: $message"
}

proc ps {value} {
  return [format %.1f $value]
}

set layout_def [setting LAYOUT_DEF ""]
set spef [setting SPEF ""]
set sdc [setting SDC constraints/func.sdc]
set corner [setting CORNER SS]
set insertion_max [setting INSERTION_MAX 380]
set skew_max [setting SKEW_MAX 60]
set port_offset_max [setting PORT_OFFSET_MAX 30]
set limited_clocks [setting LIMITED_CLOCKS clk]
set reset_ports [setting RESET_PORTS {rst_n dec_rst_n}]

foreach file [list $layout_def $sdc $spef] {
  if {$file ne "" && ![file readable $file]} {
    fail "cannot read '$file'"
    exit 1
  }
}
if {$layout_def eq ""} {
  fail "LAYOUT_DEF is not set"
  exit 1
}

layout_views::read_corner_liberty $corner
layout_views::read_layout $layout_def
read_sdc $sdc
set block [ord::get_db_block]

# A clock whose port still drives register clock pins has no tree
set tree_failures $failures
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[scan_rules::is_flop [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr direct
      }
    }
    if {$direct > 0} {
      fail "[get_name $clock]: $direct register clock pins on the port's own net, no tree is built"
    }
  }
}
if {$failures > $tree_failures} {
  exit 1
}

set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  note "parasitics from [file tail $spef]"

  # A clock net missing from the SPEF would be timed without wires
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [lrange [split [sta::redirect_string_end] "\n"] 1 end]
  set bare 0
  foreach driver $unannotated {
    set driver [string trim $driver]
    if {$driver eq "" || [string match "Found *" $driver]} {
      continue
    }
    set term [$block findBTerm $driver]
    if {$term eq "NULL"} {
      set term [$block findITerm $driver]
    }
    if {$term ne "NULL" && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      incr bare
    }
  }
  if {$bare > 0} {
    fail "$bare clock nets have no parasitics in [file tail $spef]"
    exit 1
  }
} else {
  set ::env(PLATFORM_DIR) $layout_views::platform
  source [file join $flow_dir set_rc.tcl]
  estimate_parasitics -placement
  note "parasitics estimated from placement"
}
note "[file tail $layout_def] at $corner with [file tail $sdc], late arrivals with the constraints' derates"

# Registers whose data comes from a port, or whose output reaches one, through
# buffers and inverters only
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in $clock_ports || $name in $reset_ports} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lassign [scan_rules::source_of [$bterm getNet]] kind driver
    if {$kind eq "inst" && [scan_rules::is_flop [[$driver getMaster] getName]]} {
      dict set port_registers [$driver getName] $name
    }
  }
}
foreach inst [$block getInsts] {
  if {![scan_rules::is_flop [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_rules::source_of [scan_rules::data_net $inst]] kind port
  if {$kind eq "port" && $port ni $clock_ports && $port ni $reset_ports} {
    dict set port_registers [$inst getName] $port
  }
}

# The clock path of one register pin, stage by stage from the port: each
# driver's place, fanout and cell delay, and the wire delay to the next stage.
# An inverter turns the edge, so its input is read at the other edge.
proc clock_path {clock_name pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stages {}
  set edge rise
  set pin [get_pins $pin_name]
  while {$pin ne ""} {
    set net [get_nets -of_objects $pin]
    set load_arrival [get_property $pin arrival_max_$edge]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      lappend stages [list port 0 0 [get_full_name $net] 0 0.0 $load_arrival]
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set out_arrival [get_property $driver arrival_max_$edge]
    if {[string match INV* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set input ""
    foreach other [get_pins -of_objects $cell -filter "direction==input"] {
      set db_net [[sta::sta_to_db_pin $other] getNet]
      if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
        set input $other
      }
    }
    set in_arrival [expr {$input eq "" ? 0.0 : [get_property $input arrival_max_$edge]}]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set fanout [expr {[llength [get_pins -of_objects $net]] - 1}]
    lappend stages [list $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [get_full_name $cell] \
      $fanout [expr {$out_arrival - $in_arrival}] [expr {$load_arrival - $out_arrival}]]
    set pin $input
  }
  note "$clock_name:   path to $pin_name, from the port (cell, place, fanout, cell delay + wire delay)"
  foreach stage [lreverse $stages] {
    lassign $stage master x y name fanout cell wire
    if {$master eq "port"} {
      note [format "%s:     port %s, wire %.1f" $clock_name $name $wire]
    } else {
      note [format "%s:     %-22s (%6.1f, %6.1f) fanout %3d  %5.1f + %5.1f ps  %s" \
        $clock_name $master $x $y $fanout $cell $wire $name]
    }
  }
}

# Registers by the distribution tap above them (cells clk_tap_*): the tap's
# arrival, and its registers' latency, least, mean and most
proc tap_balance {clock_name registers} {
  set block [ord::get_db_block]
  set taps [get_cells -quiet clk_tap_*]
  if {[llength $taps] == 0} {
    return
  }
  set tap_of_net [dict create]
  set members [dict create]
  dict for {name arrival} $registers {
    set inst [$block findInst $name]
    set net [[$inst findITerm CLK] getNet]
    set path {}
    set tap ""
    while {$net ne "NULL"} {
      if {[dict exists $tap_of_net [$net getName]]} {
        set tap [dict get $tap_of_net [$net getName]]
        break
      }
      lappend path [$net getName]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {[string match clk_tap_* [$driver_inst getName]]} {
        set tap [$driver_inst getName]
        break
      }
      set net NULL
      foreach input [$driver_inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          set net [$input getNet]
        }
      }
    }
    foreach net_name $path {
      dict set tap_of_net $net_name $tap
    }
    dict lappend members $tap $arrival
  }
  foreach tap [lsort -dictionary [dict keys $members]] {
    set arrivals [lsort -real [dict get $members $tap]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    if {$tap eq ""} {
      note [format "%s:   %d registers below no tap, %.1f / %.1f / %.1f ps" $clock_name [llength $arrivals] \
        [lindex $arrivals 0] $mean [lindex $arrivals end]]
      continue
    }
    set tap_arrival [get_property [get_pins $tap/Y] arrival_max_rise]
    note [format "%s:   %s arrival %.1f, %d registers %.1f / %.1f / %.1f ps, local tree mean %.1f ps" \
      $clock_name $tap $tap_arrival [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
      [expr {$mean - $tap_arrival}]]
  }
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set limited [expr {$clock_name in $limited_clocks}]

  # Clock pin arrivals, registers and memories apart
  set registers [dict create]
  set memories [dict create]
  set timed {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      dict set memories [get_full_name $pin] $arrival
    } else {
      dict set registers [$inst getName] $arrival
      lappend timed [list [get_full_name $pin] $arrival]
    }
  }
  if {[llength $timed] == 0} {
    fail "$clock_name: no register clock pins"
    continue
  }
  set timed [lsort -real -index 1 $timed]
  set earliest [lindex $timed 0 1]
  set latest [lindex $timed end 1]
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / double([dict size $registers])}]
  set spread [expr {$latest - $earliest}]
  note "$clock_name: [llength $timed] register clock pins, insertion min [ps $earliest] mean [ps $mean] max [ps $latest] ps, skew [ps $spread] ps"
  foreach entry [lrange $timed 0 2] {
    note "$clock_name:   earliest [ps [lindex $entry 1]] [lindex $entry 0]"
  }
  foreach entry [lrange $timed end-2 end] {
    note "$clock_name:   latest   [ps [lindex $entry 1]] [lindex $entry 0]"
  }

  # Skew over every sink: the memory clock pins are sinks of the same tree
  set sinks [lsort -real -index 1 [concat $timed [lmap {pin arrival} $memories {list $pin $arrival}]]]
  set sink_earliest [lindex $sinks 0 1]
  set sink_latest [lindex $sinks end 1]
  set sink_spread [expr {$sink_latest - $sink_earliest}]
  note "$clock_name: [llength $sinks] sinks (registers and memories), insertion min [ps $sink_earliest] max [ps $sink_latest] ps, skew [ps $sink_spread] ps"
  note "$clock_name:   earliest sink [ps $sink_earliest] [lindex $sinks 0 0]"
  note "$clock_name:   latest sink   [ps $sink_latest] [lindex $sinks end 0]"

  if {$limited} {
    if {$latest > $insertion_max} {
      fail "$clock_name: insertion delay [ps $latest] ps over $insertion_max ps"
    } else {
      pass "$clock_name: insertion delay [ps $latest] ps within $insertion_max ps"
    }
    if {$sink_spread > $skew_max} {
      fail "$clock_name: skew over all [llength $sinks] sinks [ps $sink_spread] ps over $skew_max ps"
    } else {
      pass "$clock_name: skew over all [llength $sinks] sinks [ps $sink_spread] ps within $skew_max ps (registers alone [ps $spread] ps)"
    }
  }

  if {$limited} {
    clock_path $clock_name [lindex $timed end 0]
    tap_balance $clock_name $registers
  }

  set late_memories 0
  dict for {pin arrival} $memories {
    note "$clock_name: memory [ps $arrival] ([format %+.1f [expr {$arrival - $mean}]] from the mean) $pin"
    if {$limited && $arrival > $insertion_max} {
      fail "$clock_name: memory clock pin [ps $arrival] ps over $insertion_max ps at $pin"
      incr late_memories
    }
  }
  if {$limited && [dict size $memories] > 0 && $late_memories == 0} {
    pass "$clock_name: [dict size $memories] memory clock pins within $insertion_max ps, latest [ps [tcl::mathfunc::max {*}[dict values $memories]]] ps"
  }

  # Port registers against the mean
  set checked 0
  set outside {}
  set offsets {}
  dict for {inst arrival} $registers {
    if {![dict exists $port_registers $inst]} {
      continue
    }
    incr checked
    set offset [expr {$arrival - $mean}]
    lappend offsets $offset
    if {abs($offset) > $port_offset_max} {
      lappend outside [list [expr {abs($offset)}] $offset $inst [dict get $port_registers $inst]]
    }
  }
  set outside [lsort -real -decreasing -index 0 $outside]
  if {$checked == 0} {
    note "$clock_name: no port registers"
  } elseif {[llength $outside] > 0} {
    foreach entry [lrange $outside 0 9] {
      lassign $entry size offset inst port
      note "$clock_name:   port register $inst ($port) [format %+.1f $offset] ps from the mean"
    }
    fail "$clock_name: [llength $outside] of $checked port registers more than $port_offset_max ps from the mean"
  } else {
    set offsets [lsort -real $offsets]
    pass [format "%s: %d port registers within %s ps of the mean (%+.1f to %+.1f ps)" \
      $clock_name $checked $port_offset_max [lindex $offsets 0] [lindex $offsets end]]
  }
}

# The timer's own figure, which also counts clock gates and uncertainty.
# Its -clock option fails in this version, so every clock is reported.
puts ""
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

if {$failures > 0} {
  note "$failures failures"
  exit 1
}
note "all checks passed"
exit 0
