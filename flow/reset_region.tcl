# After the memories are placed (sourced at the end of the macro placement
# of either revision): the core reset synchronizer's region
set port_block [ord::get_db_block]
set port_dbu [$port_block getDbUnitsPerMicron]
set port_depth [expr {int(12.0 * $port_dbu)}]
# Core reset synchronizer: its second flop gates every output of the north
# and east ports, on two edges of the die, so both flops go to a square of
# the strips' depth about the point whose longest Manhattan distance to
# those pins is least, or the nearest place clear of the memories
set reset_u {}
set reset_v {}
foreach bterm [$port_block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match {fs_*} [$bterm getName]] && ![string match {sib_*} [$bterm getName]] && ![string match {enc_*} [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend reset_u [expr {$x + $y}]
  lappend reset_v [expr {$x - $y}]
}
set centre_u [expr {([tcl::mathfunc::min {*}$reset_u] + [tcl::mathfunc::max {*}$reset_u]) / 2}]
set centre_v [expr {([tcl::mathfunc::min {*}$reset_v] + [tcl::mathfunc::max {*}$reset_v]) / 2}]
set reset_x [expr {($centre_u + $centre_v) / 2}]
set reset_y [expr {($centre_u - $centre_v) / 2}]
set half [expr {$port_depth / 2}]
set halo [expr {2 * $port_dbu}]
proc reset_square_clear {x y half halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$x - $half < [$core xMin] || $x + $half > [$core xMax] || $y - $half < [$core yMin] || $y + $half > [$core yMax]} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x + $half > [$box xMin] - $halo && $x - $half < [$box xMax] + $halo && $y + $half > [$box yMin] - $halo && $y - $half < [$box yMax] + $halo} {
        return 0
      }
    }
  }
  return 1
}
set step [expr {2 * $port_dbu}]
set place {}
for {set distance 0} {$distance < 200 * $port_dbu && $place eq ""} {incr distance $step} {
  for {set along 0} {$along <= $distance && $place eq ""} {incr along $step} {
    set across [expr {$distance - $along}]
    foreach {dx dy} [list $along $across -$along $across $along -$across -$along -$across] {
      if {[reset_square_clear [expr {$reset_x + $dx}] [expr {$reset_y + $dy}] $half $halo]} {
        set place [list [expr {$reset_x + $dx}] [expr {$reset_y + $dy}]]
        break
      }
    }
  }
}
if {$place eq ""} {
  error "reset_region: no place for the core reset synchronizer near ($reset_x, $reset_y)"
}
lassign $place x y
set farthest 0
foreach u $reset_u v $reset_v {
  set farthest [expr {max($farthest, abs($u - $x - $y), abs($v - $x + $y))}]
}
puts [format "reset_region: core reset synchronizer at (%.1f, %.1f), %.1f um from the farthest gated port" \
  [expr {$x / double($port_dbu)}] [expr {$y / double($port_dbu)}] [expr {$farthest / double($port_dbu)}]]
set region [odb::dbRegion_create $port_block core_reset]
odb::dbBox_create $region [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
set group [odb::dbGroup_create $region core_reset]
set count 0
foreach inst [$port_block getInsts] {
  if {[string match {u_core_rst.*} [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
if {$count != 2} {
  error "reset_region: $count instances of u_core_rst, two flops expected"
}
puts "reset_region: core_reset holds $count instances"
