# After detailed routing (POST_DETAIL_ROUTE_TCL)

# Nets in violation routed again
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set names {}
if {[file exists $report]} {
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string match net:* $word]} {
          dict set names [string range $word 4 end] 1
        }
      }
    }
  }
  close $in
}
set block [ord::get_db_block]
set cleared 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
if {$cleared} {
  file rename -force $report [file rootname $report]_first.rpt
  puts "route_post: $cleared nets in violation routed again"
  detailed_route {*}$::all_args
}

# A route with open nets is saved all the same, so that the later stages and
# sign-off count its faults. The flow would otherwise stop without a database.
if {![design_is_routed]} {
  puts "route_post: the route leaves open nets; saved with its faults"
  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}
