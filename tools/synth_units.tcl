# Cell and flop counts by unit: tools/synth.tcl with each unit kept as a module
# gatesyn tools/synth_units.tcl NETLIST FILE_LIST SDC STAGES_DIR REPORTS_DIR
# UNIT_REPORT=synth_cells.txt gatesyn tools/synth_units.tcl   (totals of a report only)

set units {dec_ingress cdc_fifo src_ring cfg_regs mv_store hint_unit token_throttle
           ref_fill win_sched win_lane win_out}

# Totals by unit from a cell report
# Copies of one module (variants such as win_lane__264851b5) are summed. Flops
# are the DFF and SDF cells, clock gates the ICG cells, and memories are left
# out of the cell count.
proc unit_totals {report output} {
  set totals [dict create]
  set channel [open $report r]
  set module ""
  foreach line [split [read $channel] "\n"] {
    if {$module eq "design" && [regexp {^\s+(\d+)\s+[0-9.]+ cells$} $line match design_cells]} {
      break
    }
    if {$line eq "=== design hierarchy ==="} {
      set module design
      continue
    }
    if {[regexp {^=== (\S+) ===$} $line match name]} {
      set module [regsub {__[0-9a-f]+$} $name ""]
      dict incr totals $module,copies
      continue
    }
    if {$module in {"" design} || ![regexp {^\s+(\d+)\s+[0-9.]+\s+(\S+_ASAP7\S*|fakeram\S+)$} $line match count cell]} {
      continue
    }
    if {[string match fakeram* $cell]} {
      dict incr totals $module,memories $count
      continue
    }
    dict incr totals $module,cells $count
    if {[regexp {^(DFF|SDF)} $cell]} {
      dict incr totals $module,flops $count
    }
    if {[string match ICG* $cell]} {
      dict incr totals $module,gates $count
    }
  }
  close $channel

  set lines [list [format "%-16s %6s %8s %8s %6s %8s" module copies cells flops gates memories]]
  set sums {0 0 0 0}
  foreach module [concat rse $::units] {
    if {![dict exists $totals $module,copies]} {
      error "synth_units: no module $module in $report"
    }
    set row {}
    foreach field {cells flops gates memories} {
      set value 0
      if {[dict exists $totals $module,$field]} {
        set value [dict get $totals $module,$field]
      }
      lappend row $value
    }
    lappend lines [format "%-16s %6d %8d %8d %6d %8d" $module [dict get $totals $module,copies] {*}$row]
    set sums [lmap sum $sums value $row {expr {$sum + $value}}]
  }
  lappend lines [format "%-16s %6s %8d %8d %6d %8d" total "" {*}$sums]
  puts [join $lines "\n"]

  # The units must account for every cell of the design
  set counted [expr {[lindex $sums 0] + [lindex $sums 3]}]
  if {![info exists design_cells] || $design_cells != $counted} {
    error "synth_units: the units sum to $counted cells with memories,\
      the design has [expr {[info exists design_cells] ? $design_cells : {no total}}]"
  }
  set channel [open $output w]
  puts $channel [join $lines "\n"]
  close $channel
}

if {[info exists env(UNIT_REPORT)]} {
  unit_totals $env(UNIT_REPORT) [file rootname $env(UNIT_REPORT)]_units.txt
} else {
  # Synthesis as for layout, with the units kept in place, so that each is
  # built with the times of the whole design and the counts stay close to the
  # flat netlist's. Only the reports of this run are read.
  rename link_design link_design_flat
  proc link_design {args} {
    set_keep_hierarchy -in_place $::units
    link_design_flat {*}$args
  }

  # Threads from UNIT_THREADS (default 4); the netlist does not depend on them
  rename set_thread_count set_thread_count_fixed
  proc set_thread_count {count} {
    set threads 4
    if {[info exists ::env(UNIT_THREADS)]} {
      set threads $::env(UNIT_THREADS)
    }
    set_thread_count_fixed $threads
  }

  source [file join [file dirname [info script]] synth.tcl]
  unit_totals [file join $reports_dir synth_cells.txt] [file join $reports_dir synth_units.txt]
}
