# Port registers held in strips beside their pins, so that global placement
# cannot pull them toward the logic that reads them (the core reset's
# synchronizer gets its region after the memories, flow/reset_region.tcl)
set port_block [ord::get_db_block]
set port_dbu [$port_block getDbUnitsPerMicron]
set port_core [$port_block getCoreArea]
set port_depth [expr {int(12.0 * $port_dbu)}]

# Bounding box of the pins whose names match, along one edge
proc pin_span {patterns} {
  set low ""
  set high ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$bterm getBBox]
        lappend low [list [$box xMin] [$box yMin]]
        lappend high [list [$box xMax] [$box yMax]]
        break
      }
    }
  }
  set xs [concat [lmap point $low {lindex $point 0}] [lmap point $high {lindex $point 0}]]
  set ys [concat [lmap point $low {lindex $point 1}] [lmap point $high {lindex $point 1}]]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc port_region {name patterns x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "port_regions: $name holds $count instances"
}

# North: refill and sibling ports
lassign [pin_span {fs_* sib_*}] x0 y0 x1 y1
port_region north_ports {u_ref_fill.out_head* u_ref_fill.out_spare* u_ref_fill.out_room* u_ref_fill.capture_* u_token_throttle.capture_*} \
  [expr {$x0 - $port_depth}] [expr {[$port_core yMax] - $port_depth}] [expr {$x1 + $port_depth}] [$port_core yMax]

# East: source blocks, hints, releases, requests and done tokens
lassign [pin_span {enc_src_* enc_hint_* enc_rel_* enc_req_* enc_done_*}] x0 y0 x1 y1
port_region east_ports {u_src_ring.out_* u_src_ring.spare_* u_src_ring.rel_* u_hint_unit.out_* u_hint_unit.spare_* u_win_sched.capture_* u_win_sched.done_capture_*} \
  [expr {[$port_core xMax] - $port_depth}] [expr {$y0 - $port_depth}] [$port_core xMax] [expr {$y1 + $port_depth}]

