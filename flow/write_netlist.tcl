# Saved layout as a Verilog netlist, without the cells that have no function
read_db $::env(LAYOUT_ODB)

# Taps, fill and decaps of every threshold flavour
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
