# Stages of the clk stations on extracted wires (env LAYOUT_DEF, SPEF, CORNER)
set flow_dir [file dirname [file normalize [info script]]]
cd [file dirname $flow_dir]
source [file join $flow_dir layout_views.tcl]

set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "SS"}]
layout_views::read_extracted clock_stages $corner constraints/func.sdc
# Arrivals are read once the timer has run
sta::redirect_string_begin
report_tns
sta::redirect_string_end
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells [concat [get_cells -quiet clk_station_*] [get_cells -quiet clk_match_*] [get_cells -quiet clk_tap_*]]
if {[llength $cells] == 0} {
  puts "clock_stages: FAIL no cells clk_station_*, clk_match_* or clk_tap_* in the layout"
  exit 1
}
puts "clock_stages: [file tail $::env(LAYOUT_DEF)] at $corner, late arrivals with the constraints' derates"
foreach cell [lsort -dictionary [lmap cell $cells {get_full_name $cell}]] {
  set inst [$block findInst $cell]
  lassign [$inst getLocation] x y
  set input [get_property [get_pins $cell/A] arrival_max_rise]
  set output [get_property [get_pins $cell/Y] arrival_max_rise]
  set net [[$inst findITerm Y] getNet]
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    lassign [$load getLocation] lx ly
    set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    lappend branches [list [$load getName] [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}] \
      [expr {[get_property $pin arrival_max_rise] - $output}]]
  }
  set text [lmap branch [lsort -real -decreasing -index 1 $branches] {
    format "%s %.0f um %.1f" {*}$branch
  }]
  puts [format "clock_stages: %-16s %-22s (%6.1f, %6.1f) in %6.1f cell %5.1f ps, %d loads: %s" $cell \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $input [expr {$output - $input}] \
    [llength $branches] [join [lrange $text 0 3] ", "]]
}
exit 0
