# Before the clock tree: clk trunk or distribution, gate copies, memory buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set distribution [expr {[info exists ::env(CLOCK_DISTRIBUTION)] && $::env(CLOCK_DISTRIBUTION)}]

# Macros, which no new clock cell may overlap
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc ::cts_clear_of_macros {x y margin boxes core} {
  lassign $core core_x0 core_y0 core_x1 core_y1
  if {$x < $core_x0 + $margin || $x > $core_x1 - $margin || $y < $core_y0 + $margin || $y > $core_y1 - $margin} {
    return 0
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 0
    }
  }
  return 1
}

# Trunk held on M6 and M7
proc ::cts_hold_trunk {cells nets} {
  set_net_routing -layers M6-M7 [get_nets $nets]
  create_ndr -name clock_trunk -spacing {M6:M7 *2} -width {M6:M7 *2}
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net $net
  }
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
}

if {!$distribution} {
  # Tap southwest of the core centre
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set step [expr {2 * $dbu}]
  set margin [expr {5 * $dbu}]
  set tap {}
  for {set distance 0} {$distance < 400 * $dbu && $tap eq ""} {incr distance $step} {
    for {set west 0} {$west <= $distance} {incr west $step} {
      set x [expr {$centre_x - $west}]
      set y [expr {$centre_y - ($distance - $west)}]
      if {[::cts_clear_of_macros $x $y $margin $macro_boxes $core_box]} {
        set tap [list $x $y]
        break
      }
    }
  }
  lassign $tap tap_x tap_y

  # Trunk north, then east
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set start_x [expr {max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $dbu)}]
  set start_y [expr {[$core yMin] + $dbu}]
  set rise [expr {$tap_y - $start_y}]
  set run [expr {$tap_x - $start_x}]
  set length [expr {abs($rise) + abs($run)}]
  set segments [expr {int(ceil(double($length) / (125 * $dbu)))}]
  set net_name clk
  set ::cts_trunk_cells {}
  for {set index 0} {$index <= $segments} {incr index} {
    set along [expr {double($length) * $index / $segments}]
    if {$along <= abs($rise)} {
      set x $start_x
      set y [expr {$start_y + ($rise < 0 ? -$along : $along)}]
    } else {
      set x [expr {$start_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
      set y $tap_y
    }
    set name [expr {$index == $segments ? "clk_tap" : "clk_trunk_$index"}]
    set cell [insert_buffer -net $net_name -buffer_cell BUFx16f_ASAP7_75t_SL \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name $name]
    lappend ::cts_trunk_cells [get_full_name $cell]
    set net_name [[[$block findInst [get_full_name $cell]] findITerm Y] getNet]
    set net_name [$net_name getName]
  }

  # Trunk nets up to the tap
  set ::cts_trunk_nets {}
  foreach cell_name $::cts_trunk_cells {
    lappend ::cts_trunk_nets [[[[$block findInst $cell_name] findITerm A] getNet] getName]
  }
  set ::cts_tap_net $net_name
  puts [format "cts_pre: trunk of %d buffers over %.0f um to the tap at (%.1f, %.1f)" \
    [llength $::cts_trunk_cells] [expr {double($length) / $dbu}] [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]

  ::cts_hold_trunk $::cts_trunk_cells $::cts_trunk_nets
}

# Clock gate copies
set group_size 64
set group_span ""
set gate_master ICGx1_ASAP7_75t_SL
set busy_master ICGx1_ASAP7_75t_SL
set busy_loads $group_size
if {$distribution} {
  set group_size 16
  set group_span [expr {20 * $dbu}]
  set gate_master $::env(CLOCK_GATE_CELL)
  set busy_master $::env(CLOCK_GATE_BUSY_CELL)
  set busy_loads $::env(CLOCK_GATE_BUSY_LOADS)
}
# A gate or copy with more than busy_loads registers takes busy_master
proc ::cts_gate_master {count light busy limit} {
  return [[ord::get_db] findMaster [expr {$count > $limit ? $busy : $light}]]
}
proc ::cts_halves {sinks limit span_limit} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $limit && ($span_limit eq "" || $width + $height <= $span_limit)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [::cts_halves [lrange $sorted 0 [expr {$middle - 1}]] $limit $span_limit] \
                 [::cts_halves [lrange $sorted $middle end] $limit $span_limit]]
}

# A gate that drives a macro's clock pin stays whole and is placed beside
# the pin with the memories below
set gates {}
set memory_gates [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set macro ""
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      set macro [[$pin getInst] getName]
    }
  }
  if {$macro ne ""} {
    dict set memory_gates $macro $inst
  } else {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gated getITerms] {
    if {[$pin isInputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      lappend sinks [list $x $y $pin]
    }
  }
  set groups [::cts_halves $sinks $group_size $group_span]
  $gate swapMaster [::cts_gate_master [llength [lindex $groups 0]] $gate_master $busy_master $busy_loads]
  if {[llength $groups] < 2} {
    continue
  }
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block [::cts_gate_master [llength $group] $gate_master $busy_master $busy_loads] "[$gate getName]_copy$index"]
      foreach name {CLK ENA SE} {
        [$copy findITerm $name] connect [[$gate findITerm $name] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set pin [lindex $sink 2]
        $pin disconnect
        $pin connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
}
puts "cts_pre: [llength $gates] clock gates, $copies copies"

# Memory clock gates and buffers
set step $dbu
set margin [expr {2 * $dbu}]
set ::cts_memory_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    continue
  }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set place {}
  for {set distance 0} {$distance < 200 * $dbu && $place eq ""} {incr distance $step} {
    for {set along 0} {$along <= $distance && $place eq ""} {incr along $step} {
      set across [expr {$distance - $along}]
      foreach {dx dy} [list -$along $across -$along -$across $along $across $along -$across] {
        if {[::cts_clear_of_macros [expr {$pin_x + $dx}] [expr {$pin_y + $dy}] $margin $macro_boxes $core_box]} {
          set place [list [expr {($pin_x + $dx) / double($dbu)}] [expr {($pin_y + $dy) / double($dbu)}]]
          break
        }
      }
    }
  }
  if {[dict exists $memory_gates [$inst getName]]} {
    set gate [dict get $memory_gates [$inst getName]]
    $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
    $gate setLocation {*}[lmap coordinate $place {expr {round($coordinate * $dbu)}}]
    $gate setPlacementStatus PLACED
    lappend ::cts_memory_buffers [$gate getName]
    continue
  }
  set buffer [insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell BUFx6f_ASAP7_75t_SL \
    -location $place -buffer_name clk_memory -net_name clk_memory]
  lappend ::cts_memory_buffers [get_full_name $buffer]
}
puts "cts_pre: [dict size $memory_gates] memory clock gates, [expr {[llength $::cts_memory_buffers] - [dict size $memory_gates]}] memory clock buffers"

if {$distribution && $::env(CLOCK_DISTRIBUTION) == 2} {
  source [file join [file dirname [info script]] clock_stations.tcl]
} elseif {$distribution} {
  set ::clock_local_trees_only 1
  regsub {sink_clustering_max_diameter \d+} $::env(CTS_ARGS) {sink_clustering_max_diameter 40} ::env(CTS_ARGS)
  source [file join [file dirname [info script]] clock_distribution.tcl]
}

# Memory gates and their pin wires are kept from here on: no resizing,
# swapping or buffering between a gate and its macro
dict for {macro gate} $memory_gates {
  set_dont_touch [get_cells [$gate getName]]
  set_dont_touch [get_nets [[[$gate findITerm GCLK] getNet] getName]]
}
