# Bad input for the layout check: every RVT cell turned into its SLVT twin
# LAYOUT_DEF=placed.def BAD_DEF=bad.def openroad -no_init -exit tests/cases/slvt_everywhere.tcl
source flow/layout_views.tcl
layout_views::read_layout $::env(LAYOUT_DEF)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin] || [string match TAPCELL* $name]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "slvt_everywhere: $swapped cells turned SLVT"
write_def $::env(BAD_DEF)
