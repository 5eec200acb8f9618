# Bad input for the clock report: the leaf buffer of one port register turned into a slow delay cell
# LAYOUT_DEF=tree.def BAD_DEF=bad.def openroad -no_init -exit tests/cases/clock_slow_leaf.tcl
source flow/layout_views.tcl
source flow/scan_rules.tcl
layout_views::read_layout $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set slow [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

foreach inst [$block getInsts] {
  if {![scan_rules::is_flop [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_rules::source_of [scan_rules::data_net $inst]] kind port
  if {$kind ne "port" || $port in {rst_n dec_rst_n}} {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![scan_rules::is_repeater $driver]} {
    continue
  }
  puts "clock_slow_leaf: [$driver getName] ([[$driver getMaster] getName]) clocking [$inst getName] from $port, now [$slow getName]"
  $driver swapMaster $slow
  write_def $::env(BAD_DEF)
  exit 0
}
puts "clock_slow_leaf: no port register behind a clock buffer"
exit 1
