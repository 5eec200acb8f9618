# Bad input for the layout check: one reference bank turned R90, luma_tvalid on the east edge
# LAYOUT_DEF=good.def BAD_DEF=bad.def openroad -no_init -exit tests/cases/bad_layout.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "bad_layout: [$inst getName] turned R90"
    break
  }
}

set die [$block getDieArea]
set bpin [lindex [[$block findBTerm luma_tvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set length [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $length}] $y0 [$die xMax] $y1
puts "bad_layout: luma_tvalid moved to the east edge"

write_def $::env(BAD_DEF)
