# Final revision, before the floorplan (PRE_FLOORPLAN_TCL)
# The supply nets and their pins must exist before the base's floorplan DEF is
# read, or its grid and supply pins are skipped as undefined.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set pin [odb::dbBTerm_create $net $name]
  $pin setIoType INOUT
  $pin setSigType $type
  $pin setSpecial
}
