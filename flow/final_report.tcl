# Before the final report (PRE_FINAL_REPORT_TCL): resistance of the top
# straps, which the platform leaves at 0 and the grid analysis refuses
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Port regions and their groups only steer placement. They leave the final
# database, because its DEF would carry them into the GDS as boxes on a layer
# that the kit does not map, one of them reaching 7.68 um past the die (run 028)
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
