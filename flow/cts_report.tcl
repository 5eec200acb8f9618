# Clock tree figures of a saved stage at one corner (LAYOUT_CORNER SS or FF)
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "SS"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  set files [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [lsearch -all -inline $files *_${group}_*]] end]
  }
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(LAYOUT_ODB)
cd $::env(PROJECT_ROOT)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set ::env(PLATFORM_DIR) $platform_dir
source $::env(PROJECT_ROOT)/flow/set_rc.tcl
set_propagated_clock [all_clocks]

# Wires from placement, or extracted once routed
if {[regexp {^[56]_} [file tail $::env(LAYOUT_ODB)]]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
puts $report "corner $corner"
puts $report "wns [worst_slack -max]"
puts $report "tns [total_negative_slack -max]"
puts $report "whs [worst_slack -min]"
puts $report "ths [total_negative_slack -min]"

# Setup by kind of endpoint pin: scan enables take the scan_en port paths
set kinds {D {0 0.0} SE {0 0.0} ENA {0 0.0} other {0 0.0}}
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -hierarchical */ENA]] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack >= 0} {
    continue
  }
  set kind [lindex [split [get_full_name $pin] /] end]
  if {$kind ni {SE D ENA}} {
    set kind other
  }
  lassign [dict get $kinds $kind] count sum
  dict set kinds $kind [list [incr count] [expr {$sum + $slack}]]
}
dict for {kind total} $kinds {
  lassign $total count sum
  puts $report [format "tns_%s %.1f ns over %d endpoints" $kind [expr {$sum / 1000.0}] $count]
}

# Cells of the clock network: the builder's, the trunk's or distribution's,
# and the memories'
set clock_cells [llength [get_cells -quiet {clkbuf_* clk_trunk_* clk_branch* clk_split_* clk_tap* clk_lead_* clk_match* clk_memory*}]]
set gate_cells [llength [get_cells -hierarchical * -filter "is_clock_gate==1"]]
puts $report "clock_buffers $clock_cells"
puts $report "clock_gates $gate_cells"
puts $report "cells [llength [get_cells -hierarchical *]]"

# Registers on port paths, traced through logic from the data ports
set register_names {}
foreach cell [get_cells -hierarchical * -filter "is_sequential==1 && is_clock_gate==0 && is_memory==0"] {
  dict set register_names [get_full_name $cell] 1
}
set skipped {clk dec_clk rst_n dec_rst_n scan_en test_mode scan_in* scan_out*}
set port_registers {}
foreach direction {input output} {
  set frontier {}
  foreach port [get_ports * -filter "direction==$direction"] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend frontier [get_nets -of_objects $port]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 40 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      set net_name [get_full_name $net]
      if {[dict exists $seen $net_name]} {
        continue
      }
      dict set seen $net_name 1
      set side [expr {$direction eq "input" ? "input" : "output"}]
      foreach pin [get_pins -of_objects $net -filter "direction==$side"] {
        set cell [get_property $pin instance]
        set cell_name [get_full_name $cell]
        if {[dict exists $register_names $cell_name]} {
          dict set port_registers $cell_name 1
        } elseif {![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
          set other [expr {$direction eq "input" ? "output" : "input"}]
          foreach far [get_pins -of_objects $cell -filter "direction==$other"] {
            set far_net [get_nets -quiet -of_objects $far]
            if {$far_net ne ""} {
              lappend next $far_net
            }
          }
        }
      }
    }
    set frontier $next
  }
}

# Clock arrivals without derates, then the skew report with them
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach clock {clk dec_clk} {
  set arrivals {}
  set port_arrivals {}
  set gate_arrivals {}
  set macro_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property $pin instance]
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $cell is_memory]} {
      lappend macro_arrivals [list $arrival [get_full_name $cell]]
    } elseif {[get_property $cell is_clock_gate]} {
      lappend gate_arrivals $arrival
    } else {
      lappend arrivals $arrival
      if {[dict exists $port_registers [get_full_name $cell]]} {
        lappend port_arrivals [list $arrival [get_full_name $cell]]
      }
    }
  }
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  set p01 [lindex $sorted [expr {int($count * 0.01)}]]
  set p99 [lindex $sorted [expr {int($count * 0.99)}]]
  puts $report [format "%s registers %d insertion min %.1f p1 %.1f mean %.1f p99 %.1f max %.1f spread %.1f" \
    $clock $count [lindex $sorted 0] $p01 $mean $p99 [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  if {[llength $gate_arrivals] > 0} {
    set gates [lsort -real $gate_arrivals]
    puts $report [format "%s clock_gates %d min %.1f max %.1f" $clock [llength $gates] [lindex $gates 0] [lindex $gates end]]
  }
  if {[llength $port_arrivals] > 0} {
    set worst 0.0
    set outside 0
    foreach item $port_arrivals {
      set offset [expr {[lindex $item 0] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name [lindex $item 1]
      }
      if {abs($offset) > 30.0} {
        incr outside
      }
    }
    puts $report [format "%s port_registers %d worst %+.1f from the mean (%s), %d beyond 30 ps" \
      $clock [llength $port_arrivals] $worst $worst_name $outside]
  }
  foreach item [lsort -real -index 0 $macro_arrivals] {
    puts $report [format "%s macro %+.1f from the mean, %.1f %s" $clock [expr {[lindex $item 0] - $mean}] [lindex $item 0] [lindex $item 1]]
  }
}
close $report

read_sdc $::env(LAYOUT_SDC)
report_clock_skew -digits 1 >> $::env(REPORT)
report_clock_latency -digits 1 >> $::env(REPORT)
