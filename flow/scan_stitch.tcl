# Scan chains by location, after the first global placement (POST_GLOBAL_PLACE_TCL)
source [file join $::env(PROJECT_ROOT) flow scan_rules.tcl]

namespace eval scan_stitch {
  namespace import ::scan_rules::*
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [$block getDbUnitsPerMicron]

  variable chain_count 32
  variable enable_port scan_en
  variable reset_ports {rst_n dec_rst_n}
  if {[info exists ::env(RESET_PORTS)] && $::env(RESET_PORTS) ne ""} {
    set reset_ports $::env(RESET_PORTS)
  }
  variable clock_ports {clk dec_clk}
  variable buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

  # Clock port of a flop or clock gate, through repeaters and clock gates
  proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      if {[regexp {^ICG} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm CLK] getNet]
        continue
      }
      if {![is_repeater $driver]} {
        return ""
      }
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      set net $input
    }
    return ""
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Buffer at a point inside the core, left for detailed placement to legalize
  proc place_buffer {name point} {
    variable block
    variable buffer_master
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [lindex $point 0]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [lindex $point 1]))}]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
  }

  # Cut a list sorted by one key into parts of equal count
  proc split_even {items parts} {
    set total [llength $items]
    set result {}
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * $total / $parts}]
      set last [expr {($part + 1) * $total / $parts - 1}]
      lappend result [lrange $items $first $last]
    }
    return $result
  }

  # Scan flops by clock domain
  set kept [reset_synchronizers $block $reset_ports]
  set domains [dict create]
  foreach port $clock_ports {
    dict set domains $port {}
  }
  set port_of [dict create]
  set stray {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flop $master_name] || [lsearch -exact $kept $inst] >= 0} {
      continue
    }
    if {![is_scan_flop $master_name]} {
      lappend stray "[$inst getName] ($master_name)"
      continue
    }
    set port [clock_port $inst]
    if {![dict exists $domains $port]} {
      lappend stray "[$inst getName] (clock '$port')"
      continue
    }
    lassign [center $inst] x y
    dict lappend domains $port [list $inst $x $y]
    dict set port_of $inst $port
  }
  if {[llength $stray] > 0} {
    foreach entry [lrange $stray 0 19] {
      puts "scan_stitch: not chained: $entry"
    }
    error "scan_stitch: [llength $stray] flops that are not scan flops on clk or dec_clk"
  }

  # Scan enable of every scan flop and clock gate, forward from the port
  # through the buffer tree
  set reached [dict create]
  set nets [list [[$block findBTerm $enable_port] getNet]]
  set levels 0
  set repeaters 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          incr repeaters
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          dict set reached $inst [[$iterm getMTerm] getName]
        }
      }
    }
    set nets $next
    incr levels
  }
  set unreached 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_scan_flop $master_name] && ![regexp {^ICG} $master_name]} {
      continue
    }
    if {![dict exists $reached $inst] || [dict get $reached $inst] ne "SE"} {
      puts "scan_stitch: SE of [$inst getName] not on $enable_port"
      incr unreached
    }
  }
  puts "scan_stitch: $enable_port reaches [dict size $reached] pins through $repeaters repeaters in [expr {$levels - 1}] levels"
  if {$unreached > 0} {
    error "scan_stitch: $unreached scan enables not on $enable_port"
  }

  # First stages of synchronizers: data from a flop of the other clock
  set first_stages [dict create]
  dict for {inst port} $port_of {
    lassign [source_of [data_net $inst]] kind driver
    if {$kind eq "inst" && [dict exists $port_of $driver] && [dict get $port_of $driver] ne $port} {
      dict set first_stages $inst 1
    }
  }
  puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

  # Chains per domain: the split whose longest chain is shortest
  set clock_total [llength [dict get $domains clk]]
  set decoder_total [llength [dict get $domains dec_clk]]
  set decoder_chains 1
  set best_length ""
  for {set count 1} {$count < $chain_count} {incr count} {
    set longest [expr {max(($clock_total + $chain_count - $count - 1) / ($chain_count - $count), \
                           ($decoder_total + $count - 1) / $count)}]
    if {$best_length eq "" || $longest < $best_length} {
      set best_length $longest
      set decoder_chains $count
    }
  }
  set chains_of [dict create clk [expr {$chain_count - $decoder_chains}] dec_clk $decoder_chains]

  # Each chain takes a band of equal count in x and runs up and down an even
  # number of strips in it, so that both its ends lie at the south edge with
  # the scan pins.
  set strip_width [expr {5.0 * $dbu}]
  set chains {}
  foreach port {dec_clk clk} {
    set flops [dict get $domains $port]
    set bands [split_even [lsort -integer -index 1 $flops] [dict get $chains_of $port]]
    foreach band $bands {
      set xs [lmap flop $band {lindex $flop 1}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set strips [expr {max(2, 2 * int(round($width / $strip_width / 2.0)))}]
      set order {}
      set index 0
      foreach strip [split_even $band $strips] {
        set sorted [lsort -integer -index 2 $strip]
        if {$index % 2 == 1} {
          set sorted [lreverse $sorted]
        }
        set order [concat $order [lmap flop $sorted {lindex $flop 0}]]
        incr index
      }

      # No chain ends on a synchronizer's first stage, to keep the pin load off it
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [lindex $order $index]]} {
          break
        }
      }
      if {$index >= 0 && $index < [llength $order] - 1} {
        set moved [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $moved
      }
      lappend chains [list $port $order]
    }
  }

  # Scan pins in pairs from west to east: the decoder's chains first, since
  # its flops lie west, then the core's, each domain's bands in x order. The
  # decoder's chains then keep the lowest numbers, which its constraints can
  # name.
  set pins {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      error "scan_stitch: no scan_in or scan_out for chain $chain"
    }
    set middle [expr {([lindex [pin_center $input] 0] + [lindex [pin_center $output] 0]) / 2}]
    lappend pins [list $middle $chain $input $output]
  }
  set pins [lsort -integer -index 0 $pins]

  # Links: scan_in to the first SI, each QN to the next SI, the last QN
  # through a buffer to scan_out in place of the tie
  set table {}
  set wire_total 0
  set wire_longest 0
  foreach pin $pins entry $chains {
    lassign $pin middle chain input output
    lassign $entry port order

    set input_net [$input getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $input_net
    }
    set input_buffer [place_buffer scan_in_buffer_$chain [pin_center $input]]
    [$input_buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block scan_in_buffer_net_$chain]
    [$input_buffer findITerm Y] connect $net

    set previous [pin_center $input]
    set wire 0
    set position 0
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set point [center $flop]
      incr wire [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      set previous $point
      set qn [$flop findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_link_${chain}_$position]
        $qn connect $net
      }
      incr position
    }

    set output_net [$output getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      $output connect $output_net
    }
    foreach iterm [$output_net getITerms] {
      set tie [$iterm getInst]
      if {![regexp {^TIE} [[$tie getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName]"
      }
      odb::dbInst_destroy $tie
    }
    set output_buffer [place_buffer scan_out_buffer_$chain $previous]
    [$output_buffer findITerm A] connect $net
    [$output_buffer findITerm Y] connect $output_net
    set point [pin_center $output]
    incr wire [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]

    set wire_total [expr {$wire_total + $wire}]
    set wire_longest [expr {max($wire_longest, $wire)}]
    set length [llength $order]
    dict set table $chain [list $port $length [expr {$length % 2}] \
      [format %.0f [expr {double($wire) / $dbu}]] [lindex $order 0] [lindex $order end]]
  }

  # Ties left without a load
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} {
      continue
    }
    set net "NULL"
    foreach pin {L H} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }

  # Chain table for the shift test. A chain inverts where its length is odd,
  # since every stage passes SI to QN inverted and the buffers do not invert.
  set chains_file [file join $::env(RESULTS_DIR) scan_chains.txt]
  if {[info exists ::env(SCAN_CHAINS_FILE)] && $::env(SCAN_CHAINS_FILE) ne ""} {
    set chains_file $::env(SCAN_CHAINS_FILE)
  }
  set channel [open $chains_file w]
  puts $channel "# chain clock length inversion wire_um first last"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [dict get $table $chain] port length inversion wire first last
    puts $channel [format "%d %s %d %d %s %s %s" $chain $port $length $inversion $wire \
      [string map {\\ {}} [$first getName]] [string map {\\ {}} [$last getName]]]
    puts [format "scan_stitch: chain %2d %-7s %5d flops, %5s um" $chain $port $length $wire]
  }
  close $channel

  puts "scan_stitch: $clock_total flops on clk in [dict get $chains_of clk] chains, $decoder_total on dec_clk in $decoder_chains"
  puts [format "scan_stitch: chain wire %.0f um in all, %.0f um at most" \
    [expr {double($wire_total) / $dbu}] [expr {double($wire_longest) / $dbu}]]
  puts "scan_stitch: $removed tie cells removed, table in $chains_file"
}
