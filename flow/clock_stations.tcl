# clk distribution by stations (CLOCK_DISTRIBUTION = 2)
source [file join [file dirname [info script]] clock_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::station_span [expr {105 * $dbu}]
set ::station_span_least [expr {15 * $dbu}]
set ::station_reach [expr {115 * $dbu}]
set group_span [expr {140 * $dbu}]
set group_registers 1000
set price_limit 360.0

# Stage delay models
set ::station_model run039
proc ::station_cell {branches} {
  if {$::station_model eq "run039"} {
    return [lindex {0.0 23.5 26.0 30.0} $branches]
  }
  lindex {0.0 26.0 26.5 27.0} $branches
}
proc ::station_wire {span {branches 1}} {
  set um [expr {$span / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$::station_model eq "run039"} {
    return [expr {8.5 * ($um / 95.0) * ($um / 95.0)}]
  }
  expr {[lindex {0.0 14.5 17.0 19.5} $branches] * ($um / 105.0) * ($um / 105.0)}
}
proc ::station_local {} {
  expr {$::station_model eq "run039" ? 30.0 + 30.0 + 31.0 : 94.0}
}
proc ::station_spread {} {
  expr {$::station_model eq "run039" ? 15.0 : 10.0}
}
# Matching stage
set match_stage 16.7

# Sinks of clk
set clock_net [$block findNet clk]
set sinks [::clock_sinks $clock_net]

# Taps by place
proc ::station_groups {sinks span limit} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set total [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]]
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  # A macro between the sinks parts the group
  set cut ""
  lassign [list [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]] x0 x1 y0 y1
  foreach box $::clock_macros {
    lassign $box mx0 my0 mx1 my1
    if {$mx0 > $x0 && $mx1 < $x1 && 2 * (min($my1, $y1) - max($my0, $y0)) >= $height} {
      set cut [list 0 [expr {($mx0 + $mx1) / 2}]]
      break
    }
    if {$my0 > $y0 && $my1 < $y1 && 2 * (min($mx1, $x1) - max($mx0, $x0)) >= $width} {
      set cut [list 1 [expr {($my0 + $my1) / 2}]]
      break
    }
  }
  if {$cut eq "" && $width + $height <= $span && $total <= $limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  if {$cut ne ""} {
    set axis [lindex $cut 0]
  }
  set sorted [lsort -integer -index $axis $sinks]
  set sum 0
  set middle 0
  if {$cut ne ""} {
    foreach sink $sorted {
      if {[lindex $sink $axis] > [lindex $cut 1]} {
        break
      }
      incr middle
    }
  } elseif {$total > $limit} {
    # Too many registers: at the weighted median
    foreach sink $sorted {
      incr sum [lindex $sink 2]
      incr middle
      if {2 * $sum >= $total} {
        break
      }
    }
  } else {
    # Too wide: at the middle of the extent
    set values [expr {$axis == 0 ? $xs : $ys}]
    set cut [expr {([lindex $values 0] + [lindex $values end]) / 2}]
    foreach sink $sorted {
      if {[lindex $sink $axis] > $cut} {
        break
      }
      incr middle
    }
  }
  set middle [expr {min(max($middle, 1), [llength $sorted] - 1)}]
  return [concat [::station_groups [lrange $sorted 0 [expr {$middle - 1}]] $span $limit] \
                 [::station_groups [lrange $sorted $middle end] $span $limit]]
}
set groups [::station_groups $sinks $group_span $group_registers]
# Small groups joined
proc ::station_fits {group span limit} {
  set xs [lsort -integer [lmap sink $group {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $group {lindex $sink 1}]]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $span && \
        [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] <= $limit}
}
proc ::station_weight {group} {
  tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]
}
set merged 1
while {$merged} {
  set merged 0
  set order {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lappend order [list $index [::station_weight [lindex $groups $index]]]
  }
  set order [lsort -integer -index 1 $order]
  foreach entry $order {
    lassign $entry index weight
    if {$weight >= 500} {
      break
    }
    set centre [::clock_centre [lindex $groups $index]]
    set best ""
    for {set other 0} {$other < [llength $groups]} {incr other} {
      if {$other == $index} {
        continue
      }
      set joined [concat [lindex $groups $index] [lindex $groups $other]]
      if {![::station_fits $joined $group_span $group_registers]} {
        continue
      }
      set distance [::clock_distance $centre [::clock_centre [lindex $groups $other]]]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lset groups $best [concat [lindex $groups $best] [lindex $groups $index]]
      set groups [lreplace $groups $index $index]
      set merged 1
      break
    }
  }
}
# Stray sinks to the nearest tap
set kept {}
set small {}
foreach group $groups {
  if {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] >= 50} {
    lappend kept $group
  } else {
    lappend small {*}$group
  }
}
set groups $kept
set centres [lmap group $groups {::clock_centre $group}]
foreach sink $small {
  set best 0
  for {set index 1} {$index < [llength $centres]} {incr index} {
    if {[::clock_distance $sink [lindex $centres $index]] < [::clock_distance $sink [lindex $centres $best]]} {
      set best $index
    }
  }
  lset groups $best [concat [lindex $groups $best] [list $sink]]
}
set tap_count [llength $groups]
set ::tap_places [dict create]
for {set index 0} {$index < $tap_count} {incr index} {
  dict set ::tap_places $index [::clock_snap {*}[::clock_centre [lindex $groups $index]]]
}

# Pin station and path length
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_place [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set ::station_origin [::clock_snap [lindex $pin_place 0] [expr {max([lindex $pin_place 1], [$core yMin] + $dbu)}]]
proc ::station_along {place} {
  ::clock_distance $::station_origin $place
}

# Station below a parent
proc ::station_child {place taps} {
  set key "$place|$taps"
  if {[dict exists $::station_child_memo $key]} {
    return [dict get $::station_child_memo $key]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set corner_x [tcl::mathfunc::min {*}[lmap tap $taps {lindex [dict get $::tap_places $tap] 0}]]
  set corner_y [tcl::mathfunc::min {*}[lmap tap $taps {lindex [dict get $::tap_places $tap] 1}]]
  lassign $place x0 y0
  lassign $::station_origin ox oy
  set here [::station_along $place]
  set reach [::station_along [list $corner_x $corner_y]]
  set found ""
  if {$corner_x >= $x0 && $corner_y >= $y0} {
    set margin [expr {2 * $dbu}]
    for {set along [expr {min($here + $::station_span, $reach)}]} {$along >= $here + $::station_span_least && $found eq ""} \
        {incr along [expr {-2 * $dbu}]} {
      # x + y = ox + oy + along, x0 <= x <= corner_x, y0 <= y <= corner_y
      set low [expr {max($x0, $ox + $oy + $along - $corner_y)}]
      set high [expr {min($corner_x, $ox + $oy + $along - $y0)}]
      if {$low > $high} {
        continue
      }
      set middle [expr {($low + $high) / 2}]
      for {set offset 0} {$offset <= ($high - $low) / 2 + $dbu && $found eq ""} {incr offset [expr {$dbu / 2}]} {
        foreach x [list [expr {$middle - $offset}] [expr {$middle + $offset}]] {
          set y [expr {$ox + $oy + $along - $x}]
          if {$x >= $low && $x <= $high && [::clock_placeable $x $y $margin]} {
            set found [list $x $y]
            break
          }
        }
      }
    }
  }
  dict set ::station_child_memo $key $found
  return $found
}

# Best branches below a station
proc ::station_plan {place taps} {
  set key "$place|$taps"
  if {[dict exists $::station_plan_memo $key]} {
    return [dict get $::station_plan_memo $key]
  }
  set here [::station_along $place]
  lassign $place px py
  set ordered [lsort -real -index 1 [lmap tap $taps {
    lassign [dict get $::tap_places $tap] x y
    list $tap [expr {atan2($y - $py, $x - $px)}]
  }]]
  set ordered [lmap item $ordered {lindex $item 0}]
  set count [llength $ordered]
  set cuts [list [list [list 0 $count]]]
  for {set i 1} {$i < $count} {incr i} {
    lappend cuts [list [list 0 $i] [list $i $count]]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lappend cuts [list [list 0 $i] [list $i $j] [list $j $count]]
    }
  }
  set best [list 1e9 0 $place {} {}]
  foreach cut $cuts {
    set cell [::station_cell [llength $cut]]
    set cost 0.0
    set stations 1
    set direct {}
    set children {}
    foreach range $cut {
      set part [lrange $ordered [lindex $range 0] [expr {[lindex $range 1] - 1}]]
      set tap [lindex $part 0]
      if {[llength $part] == 1 && [::station_along [dict get $::tap_places $tap]] - $here <= $::station_reach} {
        lappend direct $tap
        set cost [expr {max($cost, $cell + [::station_wire [::clock_distance $place [dict get $::tap_places $tap]] [llength $cut]])}]
        continue
      }
      set child [::station_child $place [lsort -integer $part]]
      if {$child eq ""} {
        set cost 1e9
        break
      }
      set plan [::station_plan $child [lsort -integer $part]]
      set cost [expr {max($cost, $cell + [::station_wire [::clock_distance $place $child] [llength $cut]] + [lindex $plan 0])}]
      incr stations [lindex $plan 1]
      lappend children [list $child $plan]
    }
    if {$cost < [lindex $best 0] - 0.05 || ($cost < [lindex $best 0] + 0.05 && $stations < [lindex $best 1])} {
      set best [list $cost $stations $place $direct $children]
    }
  }
  dict set ::station_plan_memo $key $best
  return $best
}

set ::station_model run041
set ::station_plan_memo [dict create]
set ::station_child_memo [dict create]
set plan [::station_plan $::station_origin [lsort -integer [dict keys $::tap_places]]]
if {[lindex $plan 0] >= 1e9} {
  error "clock_stations: no station plan reaches every tap with at most three branches a station"
}

# Stages and tap arrivals
proc ::station_walk {plan parent parent_time path} {
  upvar stages stages tap_arrival tap_arrival tap_path tap_path station_index station_index
  lassign $plan cost stations place direct children
  set name clk_station_$station_index
  incr station_index
  set branches [expr {[llength $direct] + [llength $children]}]
  set cell [::station_cell $branches]
  lappend stages [list $name $place $parent $branches]
  lappend path [list $name $place $branches $parent_time]
  foreach tap $direct {
    set span [::clock_distance $place [dict get $::tap_places $tap]]
    set time [expr {$parent_time + $cell + [::station_wire $span $branches]}]
    dict set tap_arrival $tap $time
    dict set tap_path $tap [concat $path [list [list clk_tap_$tap [dict get $::tap_places $tap] 0 $time]]]
  }
  foreach child $children {
    lassign $child child_place child_plan
    set time [expr {$parent_time + $cell + [::station_wire [::clock_distance $place $child_place] $branches]}]
    ::station_walk $child_plan $name $time $path
  }
}

# Worst path
proc ::station_print_path {tap tap_path tap_arrival} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set path [dict get $tap_path $tap]
  set tap_place [dict get $::tap_places $tap]
  puts [format "clock_stations: %s: path to clk_tap_%d at %s, %.0f um from the pin station, %d stations" $::station_model \
    $tap [::clock_um $tap_place] [expr {[::station_along $tap_place] / double($dbu)}] [expr {[llength $path] - 1}]]
  for {set index 0} {$index < [llength $path] - 1} {incr index} {
    lassign [lindex $path $index] name place branches start
    set next [lindex $path $index+1]
    set span [::clock_distance $place [lindex $next 1]]
    puts [format "clock_stations: %s:   %-16s %s %d branches, span %5.1f um: cell %4.1f + wire %4.1f ps, input at %5.1f ps" \
      $::station_model $name [::clock_um $place] $branches [expr {$span / double($dbu)}] [::station_cell $branches] \
      [::station_wire $span $branches] $start]
  }
  set input [dict get $tap_arrival $tap]
  puts [format "clock_stations: %s:   tap input at %.1f ps; tap to the registers' mean %.1f ps: mean %.1f ps, latest register %.1f ps" \
    $::station_model $input [::station_local] [expr {$input + [::station_local]}] [expr {$input + [::station_local] + [::station_spread]}]]
}

# Price by each model
foreach model {run039 run041} {
  set ::station_model $model
  set stages {}
  set tap_arrival [dict create]
  set tap_path [dict create]
  set station_index 0
  ::station_walk $plan "" 0.0 {}
  set latest_tap ""
  foreach tap [dict keys $tap_arrival] {
    if {$latest_tap eq "" || [dict get $tap_arrival $tap] > [dict get $tap_arrival $latest_tap]} {
      set latest_tap $tap
    }
  }
  set latest_input [dict get $tap_arrival $latest_tap]
  dict set price $model [expr {$latest_input + [::station_local] + [::station_spread]}]
  puts [format "clock_stations: %s: %d taps, %d stations; latest register %.1f ps (clk_tap_%d)" \
    $model $tap_count [lindex $plan 1] [dict get $price $model] $latest_tap]
  ::station_print_path $latest_tap $tap_path $tap_arrival
}
set price [dict get $price run039]
puts [format "clock_stations: price with run 039's cells %.1f ps, limit %.0f ps" $price $price_limit]

# Parent station of each tap
set tap_parent [dict create]
foreach tap [dict keys $tap_path] {
  dict set tap_parent $tap [lindex [dict get $tap_path $tap] end-1 0]
}

# Matching stages
set match [dict create]
foreach tap [dict keys $tap_arrival] {
  dict set match $tap [expr {int(round(($latest_input - [dict get $tap_arrival $tap]) / $match_stage))}]
}
set match_source price
set memory_match [dict create]
if {[info exists ::env(CLOCK_STATION_MATCH)] && $::env(CLOCK_STATION_MATCH) ne ""} {
  set match_source [file tail $::env(CLOCK_STATION_MATCH)]
  set listed [dict create]
  set file [open $::env(CLOCK_STATION_MATCH)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^\s*memory\s+(\S+)\s+(\d+)\s*$} $line -> macro count]} {
      if {$count < 1} {
        error "clock_stations: $macro needs at least one matching stage in $::env(CLOCK_STATION_MATCH)"
      }
      if {[$block findInst $macro] eq "NULL" || ![[[$block findInst $macro] getMaster] isBlock]} {
        error "clock_stations: $macro in $::env(CLOCK_STATION_MATCH) is not a memory of the layout"
      }
      dict set memory_match $macro $count
      continue
    }
    if {![regexp {^\s*clk_tap_(\d+)\s+(\d+)\s*$} $line -> tap count]} {
      error "clock_stations: cannot read '$line' in $::env(CLOCK_STATION_MATCH)"
    }
    dict set listed $tap $count
  }
  close $file
  # A file that lists memories alone leaves the taps to the price, for the
  # first layout of a new placement
  if {[dict size $listed] == 0} {
    set match_source "price, memories from [file tail $::env(CLOCK_STATION_MATCH)]"
  } else {
    foreach tap [dict keys $tap_arrival] {
      if {![dict exists $listed $tap]} {
        error "clock_stations: clk_tap_$tap is not in $::env(CLOCK_STATION_MATCH)"
      }
    }
    if {[dict size $listed] != $tap_count} {
      error "clock_stations: $::env(CLOCK_STATION_MATCH) lists [dict size $listed] taps, the placement gives $tap_count"
    }
    set match $listed
  }
}

foreach tap [lsort -integer [dict keys $tap_arrival]] {
  set group [lindex $groups $tap]
  set registers [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]
  set xs [lsort -integer [lmap sink $group {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $group {lindex $sink 1}]]
  set input [dict get $tap_arrival $tap]
  puts [format "clock_stations: clk_tap_%-2d at %s, %4d registers in %3.0f x %3.0f um, %3.0f um from the pin station, %d stations, input at %5.1f ps, latest %5.1f ps (run041), %d matching stages (%s)" \
    $tap [::clock_um [dict get $::tap_places $tap]] $registers \
    [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}] [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}] \
    [expr {[::station_along [dict get $::tap_places $tap]] / double($dbu)}] [expr {[llength [dict get $tap_path $tap]] - 1}] \
    $input [expr {$input + [::station_local] + [::station_spread]}] [dict get $match $tap] $match_source]
}
if {$price > $price_limit} {
  error [format "clock_stations: priced latest register %.1f ps is over %.0f ps; nothing is built" $price $price_limit]
}

# Stations, matching stages and taps
set nets [dict create "" $clock_net]
set held_cells {}
set held_nets {}
foreach stage $stages {
  lassign $stage name place parent branches
  set net [::clock_buffer $name BUFx16f_ASAP7_75t_SL $place [dict get $nets $parent]]
  dict set nets $name $net
  lappend held_cells $name
  lappend held_nets [$net getName]
}
set tap_nets [dict create]
foreach tap [lsort -integer [dict keys $tap_arrival]] {
  set place [dict get $::tap_places $tap]
  set input [dict get $nets [dict get $tap_parent $tap]]
  dict set tap_chains $tap [list $input]
  for {set count 0} {$count < [dict get $match $tap]} {incr count} {
    set input [::clock_buffer clk_match_${tap}_$count $::env(CLOCK_MATCH_CELL) $place $input]
    lappend held_cells clk_match_${tap}_$count
    lappend held_nets [$input getName]
    dict lappend tap_chains $tap $input
  }
  dict set tap_nets $tap [::clock_buffer clk_tap_$tap BUFx24_ASAP7_75t_SL $place $input]
  lappend held_cells clk_tap_$tap
}
# Kept at the default width on M6 and M7. At the trunk's double width and
# spacing the router took detours of up to 34 um on single branches.
set_net_routing -layers M6-M7 [get_nets $held_nets]
set_dont_touch [get_cells $held_cells]

# Leaf and mid buffers
proc ::station_centre {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}
proc ::clock_memory_of {gate} {
  foreach load [[[$gate findITerm [expr {[$gate findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return [string map {\\ ""} [[$load getInst] getName]]
    }
  }
  return ""
}
set local_cells {}
set local_nets {}
set memory_matched 0
set leaf_count 0
set mid_count 0
foreach tap [lsort -integer [dict keys $tap_arrival]] {
  set group [lindex $groups $tap]
  set loads {}
  set registers {}
  foreach sink $group {
    switch [lindex $sink 4] {
      register {
        lappend registers $sink
      }
      memory {
        # Memory gate or buffer from the tap. A memory with a count in the
        # match file is that many matching stages below the tap's station
        # instead, which moves its pin either way: it branches off the tap's
        # own matching stages as far as they go, and keeps at least one
        # stage of its own at the tap to drive the wire to its gate.
        set iterm [lindex $sink 3]
        set gate [$iterm getInst]
        if {![regexp {^ICG} [[$gate getMaster] getName]]} {
          $gate swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
        }
        set source [dict get $tap_nets $tap]
        set macro [::clock_memory_of $gate]
        if {[dict exists $memory_match $macro]} {
          set stages [dict get $memory_match $macro]
          set shared [expr {min([dict get $match $tap], $stages - 1)}]
          set source [lindex [dict get $tap_chains $tap] $shared]
          set index [lsearch -exact [lsort [dict keys $memory_match]] $macro]
          for {set count 0} {$count < $stages - $shared} {incr count} {
            set cell [expr {$count == $stages - $shared - 1 ? $::env(CLOCK_MATCH_DRIVE_CELL) : $::env(CLOCK_MATCH_CELL)}]
            set source [::clock_buffer clk_memory_match_${index}_$count $cell [dict get $::tap_places $tap] $source]
            lappend local_cells clk_memory_match_${index}_$count
            lappend local_nets [$source getName]
          }
          incr memory_matched
        }
        $iterm disconnect
        $iterm connect $source
      }
      default {
        lappend loads $sink
      }
    }
  }
  set index 0
  if {[llength $registers] > 0} {
    foreach part [::cts_halves $registers 16 [expr {20 * $dbu}]] {
      set place [::station_centre $part]
      set name clk_leaf_${tap}_$index
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)] $name]
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      foreach sink $part {
        set iterm [lindex $sink 3]
        $iterm disconnect
        $iterm connect $net
      }
      lappend loads [list {*}$place 16 [$inst findITerm A] leaf]
      lappend local_cells $name
      lappend local_nets [$net getName]
      incr index
      incr leaf_count
    }
  }
  set index 0
  foreach part [::cts_halves $loads 16 [expr {50 * $dbu}]] {
    set net [::clock_buffer clk_mid_${tap}_$index $::env(CLOCK_MID_CELL) [::station_centre $part] [dict get $tap_nets $tap]]
    foreach sink $part {
      set iterm [lindex $sink 3]
      $iterm disconnect
      $iterm connect $net
    }
    lappend local_cells clk_mid_${tap}_$index
    lappend local_nets [$net getName]
    incr index
    incr mid_count
  }
  lappend local_nets [[dict get $tap_nets $tap] getName]
}
# The core reset's second flop gates every output of the north and east
# ports, across the die, and its tap's mean can lie late. It takes its
# clock from its leaf buffer's input, one level up, so that those paths
# start a leaf buffer's delay early; it stays a sink of the skew window.
set early_flops [lmap inst [$block getInsts] {expr {[string match {u_core_rst.stage2*} [$inst getName]] ? $inst : [continue]}}]
if {[llength $early_flops] != 1} {
  error "clock_stations: [llength $early_flops] instances u_core_rst.stage2*, one expected"
}
set early_pin [[lindex $early_flops 0] findITerm CLK]
set early_leaf [[[$early_pin getNet] getFirstOutput] getInst]
if {![string match clk_leaf_* [$early_leaf getName]]} {
  error "clock_stations: u_core_rst.stage2 hangs from [$early_leaf getName], not from a leaf buffer"
}
$early_pin disconnect
$early_pin connect [[$early_leaf findITerm A] getNet]
puts "clock_stations: u_core_rst.stage2 clocked from the input of [$early_leaf getName]"

# Registers named by CLOCK_LATE_FLOPS (glob patterns, empty for none) take
# their clock later, for setup paths into them whose launch is already at
# its tap's earliest and whose capture tap holds the latest register. The
# named registers of each tap are split by place into groups of about
# CLOCK_LATE_GROUP, and each group gets a CLOCK_LATE_CELL of its own on the
# input net of its first register's leaf buffer. Such a BUFx2 (LVT) came
# about 2 ps later than the leaf a register that it drives, less 1 ps (run
# 049's first final layout, 1 to 9 registers), so the group's size sets the
# delay. A leaf left without registers is removed.
set late_patterns [expr {[info exists ::env(CLOCK_LATE_FLOPS)] ? $::env(CLOCK_LATE_FLOPS) : ""}]
if {[llength $late_patterns]} {
  set late_by_tap [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $late_patterns {
      if {[string match $pattern $name]} {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
          error "clock_stations: $name matches CLOCK_LATE_FLOPS but has no clock pin on a net"
        }
        set leaf [[[$pin getNet] getFirstOutput] getInst]
        if {![regexp {^clk_leaf_(\d+)_\d+$} [$leaf getName] -> tap]} {
          error "clock_stations: $name hangs from [$leaf getName], not from a leaf buffer"
        }
        dict lappend late_by_tap $tap [list {*}[$inst getLocation] $pin $leaf]
        break
      }
    }
  }
  if {[dict size $late_by_tap] == 0} {
    error "clock_stations: no register matches CLOCK_LATE_FLOPS ($late_patterns)"
  }
  set late_count 0
  foreach tap [lsort -integer [dict keys $late_by_tap]] {
    set members [lsort -integer -index 0 [dict get $late_by_tap $tap]]
    set groups_n [expr {max(1, int(round([llength $members] / double($::env(CLOCK_LATE_GROUP)))))}]
    set leaves {}
    for {set index 0} {$index < $groups_n} {incr index} {
      set first [expr {$index * [llength $members] / $groups_n}]
      set last [expr {($index + 1) * [llength $members] / $groups_n - 1}]
      set group [lrange $members $first $last]
      set leaf [lindex $group 0 3]
      set name clk_late_${tap}_$index
      set net [::clock_buffer $name $::env(CLOCK_LATE_CELL) [::station_centre $group] [[$leaf findITerm A] getNet]]
      foreach member $group {
        lappend leaves [lindex $member 3]
        set pin [lindex $member 2]
        $pin disconnect
        $pin connect $net
      }
      lappend local_cells $name
      lappend local_nets [$net getName]
      incr late_count [llength $group]
      puts "clock_stations: $name, a $::env(CLOCK_LATE_CELL) beside [$leaf getName], clocks [llength $group] registers"
    }
    foreach leaf [lsort -unique $leaves] {
      set out [[$leaf findITerm Y] getNet]
      if {[llength [$out getITerms]] == 1} {
        set leaf_name [$leaf getName]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $out
        set index [lsearch -exact $local_cells $leaf_name]
        set local_cells [lreplace $local_cells $index $index]
        set index [lsearch -exact $local_nets ${leaf_name}_out]
        set local_nets [lreplace $local_nets $index $index]
        puts "clock_stations: $leaf_name removed, all its registers clocked late"
      }
    }
  }
  puts "clock_stations: $late_count registers clocked late ($late_patterns)"
}

# Clock gates named by CLOCK_EARLY_GATES (glob patterns, empty for none)
# launch setup paths whose capture registers are already late (see above):
# they leave their mid buffer for a CLOCK_EARLY_CELL of their own on the
# tap's output net, which, with a few gates to drive, is about a third of a
# mid buffer's delay early.
set early_patterns [expr {[info exists ::env(CLOCK_EARLY_GATES)] ? $::env(CLOCK_EARLY_GATES) : ""}]
# Brackets in a pattern are literal, as in the names of generate blocks
set early_globs [lmap pattern $early_patterns {string map {\[ \\[ \] \\]} $pattern}]
if {[llength $early_patterns]} {
  set early_by_tap [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $early_globs {
      if {[string match $pattern $name]} {
        set pin [$inst findITerm CLK]
        if {![regexp {^ICG} [[$inst getMaster] getName]] || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
          error "clock_stations: $name matches CLOCK_EARLY_GATES but is no clock gate on a net"
        }
        set mid [[[$pin getNet] getFirstOutput] getInst]
        if {![regexp {^clk_mid_(\d+)_\d+$} [$mid getName] -> tap]} {
          error "clock_stations: $name hangs from [$mid getName], not from a mid buffer"
        }
        dict lappend early_by_tap $tap [list {*}[$inst getLocation] $pin $mid]
        break
      }
    }
  }
  if {[dict size $early_by_tap] == 0} {
    error "clock_stations: no clock gate matches CLOCK_EARLY_GATES ($early_patterns)"
  }
  foreach tap [lsort -integer [dict keys $early_by_tap]] {
    set members [dict get $early_by_tap $tap]
    set name clk_early_$tap
    set net [::clock_buffer $name $::env(CLOCK_EARLY_CELL) [::station_centre $members] [dict get $tap_nets $tap]]
    foreach member $members {
      set pin [lindex $member 2]
      $pin disconnect
      $pin connect $net
    }
    lappend local_cells $name
    lappend local_nets [$net getName]
    puts "clock_stations: $name, a $::env(CLOCK_EARLY_CELL) on clk_tap_$tap, clocks [llength $members] gates ($early_patterns)"
  }
}

# Clock gates named by CLOCK_FAST_GATES (glob patterns, brackets literal,
# empty for none) become CLOCK_FAST_GATE_CELL, a faster gate of the same
# function, where one of the gates above still launches the worst paths.
set fast_patterns [expr {[info exists ::env(CLOCK_FAST_GATES)] ? $::env(CLOCK_FAST_GATES) : ""}]
if {[llength $fast_patterns]} {
  set fast_globs [lmap pattern $fast_patterns {string map {\[ \\[ \] \\]} $pattern}]
  set fast_count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $fast_globs {
      if {[string match $pattern $name]} {
        if {![regexp {^ICG} [[$inst getMaster] getName]]} {
          error "clock_stations: $name matches CLOCK_FAST_GATES but is no clock gate"
        }
        $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_FAST_GATE_CELL)]
        incr fast_count
        puts "clock_stations: $name is a $::env(CLOCK_FAST_GATE_CELL)"
        break
      }
    }
  }
  if {$fast_count == 0} {
    error "clock_stations: no clock gate matches CLOCK_FAST_GATES ($fast_patterns)"
  }
}

set_dont_touch [get_cells $local_cells]
set_dont_touch [get_nets [concat $held_nets $local_nets]]
puts "clock_stations: $mid_count mid buffers and $leaf_count leaf buffers below $tap_count taps, $memory_matched of [dict size $memory_match] listed memories below the taps' stations"
if {$memory_matched != [dict size $memory_match]} {
  error "clock_stations: [dict size $memory_match] memories listed in the match file, $memory_matched found below the taps"
}

# Tree builder on dec_clk only
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets dec_clk]]
