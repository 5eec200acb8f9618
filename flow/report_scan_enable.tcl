# Buffer tree of scan_en in a saved stage at SS, wires estimated from placement
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(PROJECT_ROOT)/flow/set_rc.tcl
source $::env(PROJECT_ROOT)/flow/scan_rules.tcl
estimate_parasitics -placement

# Library limit, in the time unit of the libraries
set slew_limit 320.0

# Tree levels from the port, forward through repeaters
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set level 0
set repeaters 0
set loads 0
set worst_slew 0.0
set worst_pin ""
set worst_fanout 0
set worst_driver ""
set rows {}
while {[llength $nets] > 0} {
  set next {}
  set level_repeaters 0
  set level_fanout 0
  set level_slew 0.0
  foreach net $nets {
    set fanout 0
    set driver scan_en
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set slew [get_property $pin slew_max]
      if {$slew > $level_slew} {
        set level_slew $slew
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[scan_rules::is_repeater $inst]} {
        incr level_repeaters
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr loads
      }
    }
    if {$fanout > $level_fanout} {
      set level_fanout $fanout
    }
    if {$fanout > $worst_fanout} {
      set worst_fanout $fanout
      set worst_driver $driver
    }
  }
  lappend rows [format "scan_enable: level %2d %5d nets, fanout at most %3d, slew at most %6.1f ps, %5d repeaters below" \
    $level [llength $nets] $level_fanout $level_slew $level_repeaters]
  incr repeaters $level_repeaters
  set nets $next
  incr level
}

set report [open $::env(REPORT) w]
puts $report "levels [expr {$level - 1}]"
puts $report "repeaters $repeaters"
puts $report "loads $loads"
puts $report [format "worst_slew_ps %.1f %s" $worst_slew $worst_pin]
puts $report "worst_fanout $worst_fanout $worst_driver"
foreach row $rows {
  puts $report $row
}
close $report

if {$worst_slew > $slew_limit} {
  puts "scan_enable: FAIL slew $worst_slew ps over the limit of $slew_limit ps"
  exit 1
}
puts "scan_enable: ok"
