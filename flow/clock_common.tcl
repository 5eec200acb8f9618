# Places and buffers shared by the clk distributions
set block [ord::get_db_block]
set core [$block getCoreArea]

# Free points for clock buffers
set ::clock_row_height [[lindex [$block getRows] 0] getSite]
set ::clock_row_height [$::clock_row_height getHeight]
set ::clock_row_base [$core yMin]
set ::clock_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $::clock_row_base) / $::clock_row_height}]
  dict lappend ::clock_rows $index [list [$box xMin] [$box xMax]]
}
set ::clock_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::clock_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc ::clock_placeable {x y margin} {
  set index [expr {int(floor(double($y - $::clock_row_base) / $::clock_row_height))}]
  if {![dict exists $::clock_rows $index]} {
    return 0
  }
  set inside 0
  foreach span [dict get $::clock_rows $index] {
    if {$x - $margin >= [lindex $span 0] && $x + $margin <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $::clock_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 0
    }
  }
  return 1
}

# Nearest free point
proc ::clock_snap {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step $dbu
  set margin [expr {2 * $dbu}]
  for {set distance 0} {$distance < 150 * $dbu} {incr distance $step} {
    for {set along 0} {$along <= $distance} {incr along $step} {
      set across [expr {$distance - $along}]
      foreach {dx dy} [list $along $across -$along $across $along -$across -$along -$across] {
        if {[::clock_placeable [expr {$x + $dx}] [expr {$y + $dy}] $margin]} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  error "clock_distribution: no free place within 150 um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

proc ::clock_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Manhattan centre without the outer 1% of weight
proc ::clock_centre {points} {
  set total [tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]]
  set ends {}
  foreach sign {1 -1} {
    set rotated [lsort -real -index 0 [lmap point $points {
      list [expr {[lindex $point 0] + $sign * [lindex $point 1]}] [lindex $point 2]
    }]]
    set sum 0
    set low ""
    foreach item $rotated {
      incr sum [lindex $item 1]
      if {$low eq "" && $sum >= 0.01 * $total} {
        set low [lindex $item 0]
      }
      if {$sum >= 0.99 * $total} {
        set high [lindex $item 0]
        break
      }
    }
    lappend ends [expr {($low + $high) / 2.0}]
  }
  lassign $ends u v
  return [list [expr {round(($u + $v) / 2)}] [expr {round(($u - $v) / 2)}]]
}

# Buffers of the distribution
set ::clock_distribution_cells {}
set ::clock_distribution_nets {}
proc ::clock_buffer {name master place input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend ::clock_distribution_cells $name
  return $net
}

# A place in microns, for the log
proc ::clock_um {point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
}

# Sinks {x y weight iterm kind}
proc ::clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set kind register
    set weight 1
    if {[info exists ::cts_memory_buffers] && [lsearch -exact $::cts_memory_buffers [$inst getName]] >= 0} {
      set kind memory
    } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set kind gate
      set weight 0
      foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$pin isInputSignal]} {
          incr weight
        }
      }
    }
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $weight $iterm $kind]
  }
  return $sinks
}
