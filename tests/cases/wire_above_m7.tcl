# Bad input for the layout check: one signal net gets a wire on M8
# LAYOUT_DEF=good.def BAD_DEF=bad.def openroad -no_init -exit tests/cases/wire_above_m7.tcl
source [file join [file dirname [info script]] .. .. flow layout_views.tcl]
::layout_views::read_layout $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M8] ROUTED
    $encoder addPoint 20000 20000
    $encoder addPoint 40000 20000
    $encoder end
    puts "wire_above_m7: [$net getName] wired on M8"
    break
  }
}
write_def $::env(BAD_DEF)
