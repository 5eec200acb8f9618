# Setup paths at SS by clk tap, on extracted wires (env LAYOUT_DEF, SPEF,
# PATH_SLACK_MAX in ps, default 40): one line for each endpoint whose worst
# setup path has less slack than PATH_SLACK_MAX, with the taps of its
# capture and launch registers, for flow/clock_match.py. A register hangs
# from the tap whose output its clock path passes; a port, a memory or a
# register off the taps counts as "fixed", since a tap's matching stages do
# not move it.
set flow_dir [file dirname [file normalize [info script]]]
cd [file dirname $flow_dir]
source [file join $flow_dir layout_views.tcl]

set slack_max [expr {[info exists ::env(PATH_SLACK_MAX)] ? $::env(PATH_SLACK_MAX) : 40.0}]
layout_views::read_extracted clock_paths SS constraints/func.sdc
# The port budgets count from the registers' mean clock arrival, which the
# constraints take when they are read: read again on the extracted wires,
# and the wires once more for the loads that they set
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
if {[llength [get_cells -quiet clk_tap_*]] == 0} {
  puts "clock_paths: FAIL no cells clk_tap_* in the layout"
  exit 1
}

# Tap of a register's clock pin, by its drivers up to a clk_tap_N
proc tap_of {inst_name} {
  set pin [get_pins -quiet $inst_name/CLK]
  for {set depth 0} {$depth < 64 && $pin ne ""} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return fixed
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return fixed
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    if {[regexp {^clk_tap_\d+$} $name]} {
      return $name
    }
    if {[string match clk_memory_match_* $name] || [string match clk_station_* $name]} {
      return fixed
    }
    set pin [get_pins -quiet $name/A]
    if {$pin eq ""} {
      set pin [get_pins -quiet $name/CLK]
    }
  }
  return fixed
}

set count 0
puts "clock_paths: [file tail $::env(LAYOUT_DEF)] at SS, setup paths under $slack_max ps: slack, capture tap, launch tap, endpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max] {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set capture fixed
  set launch fixed
  if {[get_ports -quiet $end] eq ""} {
    set capture [tap_of [regsub {/[^/]+$} $end {}]]
  }
  if {[get_ports -quiet $start] eq ""} {
    set launch [tap_of [regsub {/[^/]+$} $start {}]]
  }
  puts [format "clock_paths: path %.1f %s %s %s" [get_property $path slack] $capture $launch $end]
  incr count
}
puts "clock_paths: $count endpoints"
