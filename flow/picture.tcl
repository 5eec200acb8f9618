# Picture of a saved layout: placement density or estimated congestion over
# the macros and pins (env LAYOUT_DEF, PNG, HEAT = density or rudy)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Macros, pins and grid; cells only through the heat map
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Layers/V1" visible false
gui::set_display_controls "Layers/V2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
if {$::env(HEAT) eq "rudy"} {
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
} else {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
               [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -resolution [expr {double([$die dy]) / $dbu / 640}] [file normalize $::env(PNG)]
exit
