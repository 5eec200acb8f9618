# Before the clock tree: the clk trunk, and a buffer at each memory clock pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core and macro outlines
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

# Clock sinks of clk: register and memory clock pins, through the clock gates
set clock_sinks {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } else {
      set box [$pin getBBox]
      lappend clock_sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# Tap
# The tap goes to the centroid of the sinks weighted by the square of their
# distance from the plain centroid, so that the far sinks pull it towards
# them. On run 028's placement that is 14 um from the point with the least
# largest distance to a register, and 48 um east of the core centre.
set sum_x 0.0
set sum_y 0.0
foreach sink $clock_sinks {
  set sum_x [expr {$sum_x + [lindex $sink 0]}]
  set sum_y [expr {$sum_y + [lindex $sink 1]}]
}
set mean_x [expr {$sum_x / [llength $clock_sinks]}]
set mean_y [expr {$sum_y / [llength $clock_sinks]}]
set weight_sum 0.0
set sum_x 0.0
set sum_y 0.0
foreach sink $clock_sinks {
  lassign $sink x y
  set weight [expr {pow(abs($x - $mean_x) + abs($y - $mean_y), 2)}]
  set weight_sum [expr {$weight_sum + $weight}]
  set sum_x [expr {$sum_x + $weight * $x}]
  set sum_y [expr {$sum_y + $weight * $y}]
}
set target_x [expr {round($sum_x / $weight_sum)}]
set target_y [expr {round($sum_y / $weight_sum)}]

# Nearest free point to the target, clear of the macros
set step [expr {2 * $dbu}]
set margin [expr {5 * $dbu}]
set tap {}
for {set distance 0} {$distance < 400 * $dbu && $tap eq ""} {incr distance $step} {
  for {set along 0} {$along <= $distance && $tap eq ""} {incr along $step} {
    set across [expr {$distance - $along}]
    foreach {dx dy} [list -$along -$across $along -$across -$along $across $along $across] {
      if {[::cts_clear_of_macros [expr {$target_x + $dx}] [expr {$target_y + $dy}] $margin $macro_boxes $core_box]} {
        set tap [list [expr {$target_x + $dx}] [expr {$target_y + $dy}]]
        break
      }
    }
  }
}
lassign $tap tap_x tap_y

# Trunk: north from the pin on M7, then east or west on M6 to the tap, with a
# stage at the pin, at the tap and every 130 um between. Sign-off's extraction
# rules hold one width for each layer, so the trunk is extracted at about
# 13.5 ohm/um and 0.13 fF/um whatever its width, and a stage drives about
# 23 fF. There an SLVT INVx13 takes 13 to 16 ps at SS and a BUFx16f 25 to
# 27 ps, so the trunk is made of inverter pairs, and the tap and the stage
# before it are buffers. The tap is a BUFx24: behind an INVx13 or a BUFx16f
# tap the tree builder put a root buffer of its own, one more level on every
# path (runs 028 and 029). With a stage delay of about 15 ps the best span on
# such a line is near sqrt(2 * 15 ps / (13.5 ohm/um * 0.13 fF/um)) = 131 um.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $dbu)}]
set start_y [expr {[$core yMin] + $dbu}]
set rise [expr {$tap_y - $start_y}]
set run [expr {$tap_x - $start_x}]
set length [expr {abs($rise) + abs($run)}]
set segments [expr {int(ceil(double($length) / (130 * $dbu)))}]
set inverters [expr {($segments - 1) / 2 * 2}]
set net [[$block findBTerm clk] getNet]
set ::cts_trunk_cells {}
set ::cts_trunk_nets {}
for {set index 0} {$index <= $segments} {incr index} {
  set along [expr {double($length) * $index / $segments}]
  if {$along <= abs($rise)} {
    set x $start_x
    set y [expr {round($start_y + ($rise < 0 ? -$along : $along))}]
  } else {
    set x [expr {round($start_x + ($run < 0 ? -1 : 1) * ($along - abs($rise)))}]
    set y $tap_y
  }
  set name [expr {$index == $segments ? "clk_tap" : "clk_trunk_$index"}]
  set master [expr {$index < $inverters ? "INVx13_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}]
  if {$index == $segments} {
    set master BUFx24_ASAP7_75t_SL
  }

  # The stage takes over every load of the net before it. Its output net gets
  # a name of its own: where a net and a cell share one, the SPEF reader
  # finds no parasitics for the net.
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set stage_net [odb::dbNet_create $block ${name}_out]
  $stage_net setSigType CLOCK
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $stage_net
    }
  }
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $stage_net
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  lappend ::cts_trunk_cells $name
  lappend ::cts_trunk_nets [$net getName]
  set net $stage_net
}

# The tap's own net is the root of the tree
set ::cts_tap_net [$net getName]
puts [format "cts_pre: trunk of %d stages over %.0f um to the tap at (%.1f, %.1f), aimed at (%.1f, %.1f) from %d sinks" \
  [llength $::cts_trunk_cells] [expr {double($length) / $dbu}] [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] \
  [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] [llength $clock_sinks]]

# Trunk wires on M6 and M7 at 0.544 um, the widest entry of the layers' width
# tables (the deck's limit is 0.64 um, and widths off the table leave the
# router drawing the wire at its least width, as 0.064 um did up to run 028)
set_net_routing -layers M6-M7 [get_nets $::cts_trunk_nets]
create_ndr -name clock_trunk -spacing {M6:M7 0.128} -width {M6:M7 0.544}
foreach net $::cts_trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_dont_touch [get_cells $::cts_trunk_cells]
set_dont_touch [get_nets $::cts_trunk_nets]

# Clock gates
# A gate in front of a whole output buffer entry (1,536 registers) needs five
# levels of tree behind it, which set the insertion delay. Each large gate is
# copied, one copy for each group of registers by place (halves along the
# longer side), until every group fits one leaf cluster of the tree builder in
# count and in span, so that each copy needs a single buffer level behind it.
# Groups of 64 by count alone still spread over up to ~100 um, and the builder
# put two levels behind such a copy (run 028). The copies share the gate's
# clock, enable and test enable. Gates are SLVT, as are the tree's buffers.
regexp {sink_clustering_size\s+(\d+)} $::env(CTS_ARGS) match cluster_size
regexp {sink_clustering_max_diameter\s+(\d+)} $::env(CTS_ARGS) match cluster_span
set cluster_span [expr {$cluster_span * $dbu}]
proc ::cts_halves {sinks limit span_limit} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span_limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [::cts_halves [lrange $sorted 0 [expr {$middle - 1}]] $limit $span_limit] \
                 [::cts_halves [lrange $sorted $middle end] $limit $span_limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
set fast_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
foreach gate $gates {
  $gate swapMaster $fast_gate
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gated getITerms] {
    if {[$pin isInputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      lappend sinks [list $x $y $pin]
    }
  }
  set groups [::cts_halves $sinks $cluster_size $cluster_span]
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
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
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

# Memories
# Each memory clock pin is taken off the clock net and put behind a buffer of
# its own at the free point nearest the pin, so that the builder hangs the
# memories on the register tree as one more load of a leaf and balances them
# with the registers. Where that point lies in a channel without rows, the
# legalizer moves the buffer to the nearest rows.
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
  set buffer [insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell BUFx6f_ASAP7_75t_SL \
    -location $place -buffer_name clk_memory -net_name clk_memory]
  lappend ::cts_memory_buffers [get_full_name $buffer]
}
puts "cts_pre: [llength $::cts_memory_buffers] memory clock buffers"
