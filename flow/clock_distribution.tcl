# clk distribution to eight taps (CLOCK_DISTRIBUTION = 1)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

source [file join [file dirname [info script]] clock_common.tcl]

# Sinks of clk
set clock_net [$block findNet clk]
set sinks [::clock_sinks $clock_net]

# Groups by bisection
proc ::clock_bisect {sinks levels} {
  if {$levels == 0} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set total [tcl::mathop::+ {*}[lmap sink $sorted {lindex $sink 2}]]
  set sum 0
  set middle 0
  foreach sink $sorted {
    incr sum [lindex $sink 2]
    incr middle
    if {2 * $sum >= $total} {
      break
    }
  }
  return [concat [::clock_bisect [lrange $sorted 0 [expr {$middle - 1}]] [expr {$levels - 1}]] \
                 [::clock_bisect [lrange $sorted $middle end] [expr {$levels - 1}]]]
}

set tap_count 8
set groups [::clock_bisect $sinks 3]

# Taps and their sinks
set taps [lmap group $groups {::clock_centre $group}]
for {set round 0} {$round < 4} {incr round} {
  set members [dict create]
  foreach sink $sinks {
    set best 0
    set best_distance ""
    for {set index 0} {$index < $tap_count} {incr index} {
      set distance [::clock_distance $sink [lindex $taps $index]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    dict lappend members $best $sink
  }
  set groups {}
  for {set index 0} {$index < $tap_count} {incr index} {
    lappend groups [expr {[dict exists $members $index] ? [dict get $members $index] : {}}]
  }
  set taps [lmap group $groups {::clock_centre $group}]
}
set taps [lmap tap $taps {::clock_snap {*}$tap}]

# The clock pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_place [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# Branch point and splits
proc ::clock_median {a b c} {
  set xs [lsort -integer [list [lindex $a 0] [lindex $b 0] [lindex $c 0]]]
  set ys [lsort -integer [list [lindex $a 1] [lindex $b 1] [lindex $c 1]]]
  list [lindex $xs 1] [lindex $ys 1]
}
proc ::clock_between {a b} {
  ::clock_centre [list [concat $a 1] [concat $b 1]]
}
set quarters {}
for {set index 0} {$index < 8} {incr index 2} {
  lappend quarters [::clock_between [lindex $taps $index] [lindex $taps $index+1]]
}
set halves [list [::clock_between {*}[lrange $quarters 0 1]] [::clock_between {*}[lrange $quarters 2 3]]]
set branch [::clock_between {*}$halves]
for {set round 0} {$round < 10} {incr round} {
  set branch [::clock_median $pin_place {*}$halves]
  for {set index 0} {$index < 2} {incr index} {
    lset halves $index [::clock_median $branch {*}[lrange $quarters [expr {2 * $index}] [expr {2 * $index + 1}]]]
  }
  for {set index 0} {$index < 4} {incr index} {
    lset quarters $index [::clock_median [lindex $halves [expr {$index / 2}]] {*}[lrange $taps [expr {2 * $index}] [expr {2 * $index + 1}]]]
  }
}
set branch [::clock_snap {*}$branch]
set halves [lmap place $halves {::clock_snap {*}$place}]
set quarters [lmap place $quarters {::clock_snap {*}$place}]

set ::clock_distribution_cells {}
set ::clock_distribution_nets {}

# Repeater places
proc ::clock_repeaters {from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [::clock_distance $from $to]
  set segments [expr {max(1, int(ceil(double($length) / (125 * $dbu))))}]
  set best ""
  foreach order {north east} {
    set places {}
    set moved 0
    lassign $from x0 y0
    lassign $to x1 y1
    set rise [expr {$y1 - $y0}]
    set run [expr {$x1 - $x0}]
    for {set index 1} {$index < $segments} {incr index} {
      set along [expr {double($length) * $index / $segments}]
      set first [expr {$order eq "north" ? abs($rise) : abs($run)}]
      if {$order eq "north"} {
        if {$along <= $first} {
          set ideal [list $x0 [expr {$y0 + ($rise < 0 ? -1 : 1) * $along}]]
        } else {
          set ideal [list [expr {$x0 + ($run < 0 ? -1 : 1) * ($along - $first)}] $y1]
        }
      } else {
        if {$along <= $first} {
          set ideal [list [expr {$x0 + ($run < 0 ? -1 : 1) * $along}] $y0]
        } else {
          set ideal [list $x1 [expr {$y0 + ($rise < 0 ? -1 : 1) * ($along - $first)}]]
        }
      }
      set ideal [lmap value $ideal {expr {round($value)}}]
      set place [::clock_snap {*}$ideal]
      incr moved [::clock_distance $ideal $place]
      lappend places $place
    }
    if {$best eq "" || $moved < $best_moved} {
      set best $places
      set best_moved $moved
    }
  }
  return $best
}

# Stage delay model
proc ::clock_stage_delay {place loads} {
  set wire 0
  foreach load $loads {
    incr wire [::clock_distance $place $load]
  }
  expr {22.0 + 0.14 * $wire / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Stages {name place parent}
set stages {}
set start [::clock_snap [lindex $pin_place 0] [expr {max([lindex $pin_place 1], [$core yMin] + $dbu)}]]
lappend stages [list clk_trunk_0 $start ""]
set index 1
foreach place [::clock_repeaters $start $branch] {
  lappend stages [list clk_trunk_$index $place clk_trunk_[expr {$index - 1}]]
  incr index
}
lappend stages [list clk_branch $branch clk_trunk_[expr {$index - 1}]]
proc ::clock_branch_stages {name place parent parent_place} {
  set stages {}
  set previous $parent
  set index 0
  foreach repeater [::clock_repeaters $parent_place $place] {
    lappend stages [list ${name}_repeater_$index $repeater $previous]
    set previous ${name}_repeater_$index
    incr index
  }
  lappend stages [list $name $place $previous]
  return $stages
}
foreach place $halves index {0 1} {
  lappend stages {*}[::clock_branch_stages clk_split_1_$index $place clk_branch $branch]
}
foreach place $quarters index {0 1 2 3} {
  lappend stages {*}[::clock_branch_stages clk_split_2_$index $place clk_split_1_[expr {$index / 2}] [lindex $halves [expr {$index / 2}]]]
}
foreach place $taps index {0 1 2 3 4 5 6 7} {
  lappend stages {*}[::clock_branch_stages clk_tap_$index $place clk_split_2_[expr {$index / 2}] [lindex $quarters [expr {$index / 2}]]]
}

# Estimated arrival at each tap's input
set places [dict create]
set children [dict create]
foreach stage $stages {
  lassign $stage name place parent
  dict set places $name $place
  dict lappend children $parent $name
}
set arrival [dict create]
foreach stage $stages {
  lassign $stage name place parent
  set loads [lmap child [expr {[dict exists $children $name] ? [dict get $children $name] : {}}] {dict get $places $child}]
  set start_time [expr {$parent eq "" ? 0.0 : [dict get $arrival $parent]}]
  if {[string match clk_tap_* $name] && ![string match *_repeater_* $name]} {
    dict set arrival $name $start_time
  } else {
    dict set arrival $name [expr {$start_time + [::clock_stage_delay $place $loads]}]
  }
}
set latest 0.0
for {set index 0} {$index < 8} {incr index} {
  set latest [expr {max($latest, [dict get $arrival clk_tap_$index])}]
}

# Matching stages
set stage_time 24.0
set matched {}
foreach stage $stages {
  lassign $stage name place parent
  if {[string match clk_tap_* $name] && ![string match *_repeater_* $name]} {
    set lead [expr {$latest - [dict get $arrival $name]}]
    set extra [expr {int(round($lead / $stage_time))}]
    for {set count 0} {$count < $extra} {incr count} {
      set stage_name clk_lead_[string range $name 8 end]_$count
      lappend matched [list $stage_name $place $parent]
      set parent $stage_name
    }
    dict set arrival $name [expr {[dict get $arrival $name] + $extra * $stage_time}]
    lappend matched [list $name $place $parent]
  } else {
    lappend matched $stage
  }
}
set stages $matched

# Cells and nets
set nets [dict create "" $clock_net]
foreach stage $stages {
  lassign $stage name place parent
  set master BUFx16f_ASAP7_75t_SL
  if {[string match clk_tap_* $name] && [regexp {^clk_tap_\d+$} $name]} {
    set master BUFx24_ASAP7_75t_SL
  }
  set net [::clock_buffer $name $master $place [dict get $nets $parent]]
  dict set nets $name $net
  if {![regexp {^clk_tap_\d+$} $name]} {
    lappend ::clock_distribution_nets [$net getName]
  }
}
set ::clock_tap_nets [lmap index {0 1 2 3 4 5 6 7} {dict get $nets clk_tap_$index}]

# Every sink to its tap
foreach group $groups tap_net $::clock_tap_nets {
  foreach sink $group {
    set iterm [lindex $sink 3]
    $iterm disconnect
    $iterm connect $tap_net
  }
}

# Held as the trunk, local trees below the taps
::cts_hold_trunk $::clock_distribution_cells $::clock_distribution_nets
if {$::clock_local_trees_only} {
  set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [concat [lmap net $::clock_tap_nets {$net getName}] dec_clk]]]
}

# What was built
puts "clock_distribution: [llength $stages] stages, branch point at [::clock_um $branch]"
foreach stage $stages {
  lassign $stage name place parent
  if {[regexp {^clk_(split|branch|tap_\d+$)} $name]} {
    puts [format "clock_distribution: %-14s at %s, estimated arrival at its input %.0f ps" $name [::clock_um $place] \
      [expr {[regexp {^clk_tap_\d+$} $name] ? [dict get $arrival $name] : 0}]]
  }
}
foreach place $taps group $groups index {0 1 2 3 4 5 6 7} {
  set registers [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]
  set farthest [tcl::mathfunc::max {*}[lmap sink $group {::clock_distance $sink $place}]]
  set path [::clock_distance $pin_place $place]
  puts [format "clock_distribution: tap %d at %s, %d sinks, %d registers, farthest sink %.0f um, %.0f um from the pin" \
    $index [::clock_um $place] [llength $group] $registers [expr {$farthest / double($dbu)}] [expr {$path / double($dbu)}]]
}
