# Final revision: supply nets made before the base's DEF is read (PRE_FLOORPLAN_TCL)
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
