# Scan replacement after the floorplan (POST_FLOORPLAN_TCL); needs SCAN_ENABLE_PORT (default scan_en), RESET_PORTS (default "rst_n dec_rst_n")
source [file join [file dirname [info script]] scan_rules.tcl]

namespace eval scan_swap {
  namespace import ::scan_rules::*
  variable block [ord::get_db_block]
  variable db [ord::get_db]

  variable enable_port scan_en
  if {[info exists ::env(SCAN_ENABLE_PORT)] && $::env(SCAN_ENABLE_PORT) ne ""} {
    set enable_port $::env(SCAN_ENABLE_PORT)
  }
  variable reset_ports {rst_n dec_rst_n}
  if {[info exists ::env(RESET_PORTS)] && $::env(RESET_PORTS) ne ""} {
    set reset_ports $::env(RESET_PORTS)
  }

  proc find_master {pattern} {
    variable db
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp $pattern [$master getName]]} {
          return $master
        }
      }
    }
    error "scan_swap: no master matches $pattern"
  }

  # Plain flop to scan flop, same name and nets
  proc swap {inst twin_name polarity enable_net tie_net} {
    variable block
    variable db
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data [data_net $inst]
    set output_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    set output_net [[$inst findITerm $output_pin] getNet]
    set absorbed 0

    if {$polarity eq "invert"} {
      # Absorb an inverter that drives only this flop, else add one
      set driver ""
      foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "" && [regexp {^INV} [[$driver getMaster] getName]]
          && [llength [$data getITerms]] == 2 && [llength [$data getBTerms]] == 0} {
        set data [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        set absorbed 1
      } else {
        set inverter_master [find_master {^INVx1_ASAP7_75t_}]
        set inverter [odb::dbInst_create $block $inverter_master ${name}_scan_inv]
        set inverted [odb::dbNet_create $block ${name}_scan_d]
        [$inverter findITerm A] connect $data
        [$inverter findITerm Y] connect $inverted
        set data $inverted
      }
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $data
    if {$output_net ne "NULL"} {
      [$flop findITerm QN] connect $output_net
    }
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect $tie_net
    return $absorbed
  }

  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan_swap: no net on port $enable_port"
  }

  set kept [reset_synchronizers $block $reset_ports]
  set kept_names {}
  foreach inst $kept {
    lappend kept_names [$inst getName]
  }

  set candidates {}
  set no_twin {}
  set already 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flop $master_name] || [lsearch -exact $kept $inst] >= 0} {
      continue
    }
    if {[is_scan_flop $master_name]} {
      incr already
      continue
    }
    if {[twin_of $master_name] eq ""} {
      lappend no_twin "[$inst getName] ($master_name)"
      continue
    }
    lappend candidates $inst
  }

  # Scan inputs are tied low until the chains are stitched after global
  # placement: one tie cell for every 64 flops, in netlist order, so that
  # no tie net spans the whole block.
  set tie_master [find_master {^TIELOx1_ASAP7_75t_}]
  set group 64
  set swapped 0
  set inverted 0
  set absorbed 0
  set ties 0
  set counts [dict create]
  foreach inst $candidates {
    if {$swapped % $group == 0} {
      set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
      set tie_net [odb::dbNet_create $block scan_tie_net_$ties]
      [$tie findITerm L] connect $tie_net
      incr ties
    }
    set master_name [[$inst getMaster] getName]
    lassign [twin_of $master_name] twin_name polarity
    dict incr counts "$master_name -> $twin_name"
    if {$polarity eq "invert"} {
      incr inverted
    }
    incr absorbed [swap $inst $twin_name $polarity $enable_net $tie_net]
    incr swapped
  }

  dict for {pair count} $counts {
    puts [format "scan_swap: %-44s %6d" $pair $count]
  }
  puts "scan_swap: swapped $swapped flops ($inverted with Q, $absorbed inverters absorbed, [expr {$inverted - $absorbed}] added)"
  puts "scan_swap: $already already scan, [llength $kept] reset synchronizer flops kept, $ties tie cells"
  foreach name $kept_names {
    puts "scan_swap: kept [string map {\\ {}} $name]"
  }
  if {[llength $kept] % 2 != 0} {
    error "scan_swap: odd number of reset synchronizer flops"
  }
  if {[llength $no_twin] > 0} {
    foreach entry [lrange $no_twin 0 19] {
      puts "scan_swap: no scan twin: $entry"
    }
    error "scan_swap: [llength $no_twin] flops without a scan twin"
  }
}
