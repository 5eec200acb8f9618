# Bad input for the scan_en report: the buffer tree taken out, every load on the port's net
# LAYOUT_ODB=good.odb BAD_ODB=bad.odb, in the router's session
source $::env(PROJECT_ROOT)/flow/scan_rules.tcl
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

set nets [list $port_net]
set repeaters {}
set loads {}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_rules::is_repeater $inst]} {
        lappend repeaters $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  set nets $next
}

foreach iterm $loads {
  $iterm disconnect
  $iterm connect $port_net
}
foreach inst $repeaters {
  odb::dbInst_destroy $inst
}
puts "scan_enable_unbuffered: [llength $repeaters] repeaters removed, [llength $loads] loads on scan_en"
write_db $::env(BAD_ODB)
