# After detailed routing (POST_DETAIL_ROUTE_TCL): a route with nets left open
# is saved all the same, so that the later stages and sign-off count its
# faults; the flow would otherwise stop here without a database
if {![design_is_routed]} {
  puts "route_post: the route leaves open nets; saved with its faults"
  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}
