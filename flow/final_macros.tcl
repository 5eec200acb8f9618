# Final revision: the memories stand where the base's floorplan DEF put them
# (MACRO_PLACEMENT_TCL); nothing is placed here, only checked
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "final floorplan: [$inst getName] is [$inst getPlacementStatus], not fixed by the base's floorplan"
  }
}
if {$macros != 25} {
  error "final floorplan: $macros memories, the base has 25"
}
puts "final floorplan: $macros memories fixed at the base's places"

# The core reset synchronizer, by the memories just placed
source [file join [file dirname [info script]] reset_region.tcl]
