# Enable groups and memory clock drivers of a routed layout at SS (env LAYOUT_DEF, SPEF, OUT)
set flow_dir [file dirname [file normalize [info script]]]
set out_dir [file normalize $::env(OUT)]
cd [file dirname $flow_dir]
source [file join $flow_dir layout_views.tcl]
source [file join $flow_dir scan_rules.tcl]

set ::clock_tree_built 1
layout_views::read_extracted power_price SS constraints/func.sdc
set block [ord::get_db_block]
file mkdir $out_dir

proc ps {value} {
  if {$value eq "" || ![string is double $value]} {
    return NA
  }
  format %.1f $value
}

# The first driver ahead of a pin that is not a buffer or an inverter
proc root_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Enable flops by register; within a register, the input of the D pins'
# drivers that most flops share is taken as the enable
proc plain {name} {
  string map {\\ {}} $name
}

set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![scan_rules::is_flop [[$inst getMaster] getName]] || ![regexp {^(.*)\$_S?DFFE_} $name -> register]} {
    continue
  }
  regsub {\[[0-9]+\]$} $register {} register
  dict lappend registers $register $inst
}

set groups [open $out_dir/groups.tsv w]
puts $groups "register\tclock\tflops\tenable\tenable_slack_ps\td_slack_ps\tclock_arrival_ps"
dict for {register flops} $registers {
  set roots_of [dict create]
  set count [dict create]
  set pins [dict create]
  foreach flop $flops {
    set own "[$flop getName]/"
    set d_net [[$flop findITerm D] getNet]
    set driver ""
    foreach pin [$d_net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    set roots {}
    if {$driver ne ""} {
      foreach pin [$driver getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
          continue
        }
        set root [root_of $pin]
        if {$root eq "" || [string first $own $root] == 0 || $root in $roots} {
          continue
        }
        lappend roots $root
        dict lappend pins $root [pin_name $pin]
        dict incr count $root
      }
    }
    dict set roots_of $flop $roots
  }

  # Each flop joins the group of its most shared input
  set members [dict create]
  dict for {flop roots} $roots_of {
    set best ""
    foreach root $roots {
      if {$best eq "" || [dict get $count $root] > [dict get $count $best]} {
        set best $root
      }
    }
    dict lappend members $best $flop
  }

  dict for {enable group} $members {
    set enable_slack ""
    if {$enable ne ""} {
      foreach pin [dict get $pins $enable] {
        set slack [get_property [get_pins $pin] slack_max]
        if {$enable_slack eq "" || $slack < $enable_slack} {
          set enable_slack $slack
        }
      }
    }
    set d_slack ""
    set arrival 0.0
    foreach flop $group {
      set slack [get_property [get_pins "[$flop getName]/D"] slack_max]
      if {$d_slack eq "" || $slack < $d_slack} {
        set d_slack $slack
      }
      set arrival [expr {$arrival + [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]}]
    }
    set arrival [expr {$arrival / [llength $group]}]
    set clock [get_name [lindex [get_property [get_pins "[[lindex $group 0] getName]/CLK"] clocks] 0]]
    puts $groups [join [list $register $clock [llength $group] [expr {$enable eq "" ? "none" : [plain $enable]}] \
      [ps $enable_slack] [ps $d_slack] [ps $arrival]] \t]
  }
}
close $groups

# Memory clock pins and their drivers
set memories [open $out_dir/memories.tsv w]
puts $memories "macro\tdriver\tcell\tinput_arrival_ps\tinput_slew_ps\tload_ff\toutput_arrival_ps\tpin_arrival_ps\tpin_slew_ps"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  set driver_inst [$driver getInst]
  set input ""
  foreach pin [$driver_inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
      set input $pin
    }
  }
  sta::redirect_string_begin
  report_net -digits 4 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: *([0-9.]+)} $text -> load]} {
    puts "power_price: FAIL no capacitance for [$net getName]"
    exit 1
  }
  set macro_pin [pin_name $clock_pin]
  puts $memories [join [list [$inst getName] [$driver_inst getName] [[$driver_inst getMaster] getName] \
    [ps [get_property [get_pins [pin_name $input]] arrival_max_rise]] \
    [ps [get_property [get_pins [pin_name $input]] slew_max_rise]] \
    $load \
    [ps [get_property [get_pins [pin_name $driver]] arrival_max_rise]] \
    [ps [get_property [get_pins $macro_pin] arrival_max_rise]] \
    [ps [get_property [get_pins $macro_pin] slew_max_rise]]] \t]
}
close $memories
puts "power_price: wrote $out_dir/groups.tsv and $out_dir/memories.tsv"
