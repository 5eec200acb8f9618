# Saved layout as a Verilog netlist, without the cells that have no function
read_db $::env(LAYOUT_ODB)
set physical {}
foreach master_name {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} {
  if {[[ord::get_db] findMaster $master_name] ne "NULL"} {
    lappend physical $master_name
  }
}
write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
