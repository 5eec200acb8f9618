# CI check of a placed layout against the floorplan and scan targets; needs LAYOUT_DEF, MAX_ROUTING_LAYER, and UTIL_DEF (the DEF after scan, before placement; default LAYOUT_DEF), UTIL_MAX (default 64), SLVT_MAX (default 35)
# openroad -no_init -exit flow/check_layout.tcl
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir layout_views.tcl]
set failures 0

proc fail {message} {
  global failures
  puts "check_layout: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_layout: ok   $message"
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "check_layout: FAIL $name is not set"
    exit 1
  }
  return $default
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name match number]} {
    return 99
  }
  return $number
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST
                                       CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set layout_def [setting LAYOUT_DEF ""]
set util_def [setting UTIL_DEF $layout_def]
set util_max [setting UTIL_MAX 64]
set slvt_max [setting SLVT_MAX 35]
set max_layer [setting MAX_ROUTING_LAYER ""]

# Utilization on the netlist after synthesis and scan: standard cells plus
# macros over the core, taps and fill left out. A second DEF is read in a
# session of its own.
proc utilization {def util_max} {
  layout_views::read_layout $def
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![is_physical_only $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "check_layout: utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2) of %s" \
    $percent [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}] [expr {$core_area / $dbu2}] [file tail $def]]
  if {$percent > $util_max} {
    fail [format "utilization %.2f%% over %s%%" $percent $util_max]
  } else {
    pass [format "utilization %.2f%% within %s%%" $percent $util_max]
  }
}

if {[info exists ::env(CHECK_UTILIZATION_ONLY)]} {
  utilization $layout_def $util_max
  exit [expr {$failures > 0}]
}
if {$util_def eq $layout_def} {
  utilization $layout_def $util_max
} else {
  set status [catch {exec env CHECK_UTILIZATION_ONLY=1 LAYOUT_DEF=$util_def UTIL_MAX=$util_max \
    openroad -no_init -exit [info script] 2>@1} output]
  foreach line [split $output "\n"] {
    if {[string match "check_layout:*" $line]} {
      puts $line
    }
  }
  if {$status != 0} {
    if {![string match "*check_layout: FAIL*" $output]} {
      fail "utilization of $util_def could not be measured"
    } else {
      incr failures
    }
  }
  layout_views::read_layout $layout_def
}
set block [ord::get_db_block]

# Flow settings
if {[layer_number $max_layer] > 7} {
  fail "MAX_ROUTING_LAYER is $max_layer, signals stop at M7"
} else {
  pass "MAX_ROUTING_LAYER $max_layer"
}

source [file join $flow_dir floorplan_geometry.tcl]
source [file join $flow_dir scan_rules.tcl]
set core [$block getCoreArea]

# Macros: counts, orientation, core, grid, overlap and the planned places
set expected [dict create $floorplan::ring_master 9 $floorplan::ref_master 12 $floorplan::vector_master 4]
set macros {}
set found [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict incr found [[$inst getMaster] getName]
  }
}
dict for {master count} $expected {
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$have != $count} {
    fail "$have instances of $master, expected $count"
  }
}
set planned {}
foreach column {0 1 2} {
  foreach row {0 1 2} {
    lappend planned [list $floorplan::ring_master [lindex $floorplan::ring_col_x $column] \
      [lindex $floorplan::ring_rows_y $row] [lindex $floorplan::ring_col_orient $column]]
  }
}
foreach column {0 1} {
  for {set row 0} {$row < 6} {incr row} {
    lappend planned [list $floorplan::ref_master [lindex $floorplan::ref_col_x $column] \
      [lindex $floorplan::ref_rows_y $row] [lindex $floorplan::ref_col_orient $column]]
  }
}
foreach slot {0 1 2 3} {
  lappend planned [list $floorplan::vector_master [lindex $floorplan::vector_x $slot] \
    $floorplan::vector_y0 [lindex $floorplan::vector_orient $slot]]
}
set macro_failures $failures
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name is $orient, macros go in R0 or MY only"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $floorplan::site_w != 0 || ([$box yMin] - [$core yMin]) % $floorplan::row_h != 0} {
    fail "$name at [microns [$box xMin]] [microns [$box yMin]] is off the placement grid"
  }
  set place [list [[$inst getMaster] getName] [$box xMin] [$box yMin] $orient]
  set index [lsearch -exact $planned $place]
  if {$index < 0} {
    fail "$name at [microns [$box xMin]] [microns [$box yMin]] $orient is not a planned place"
  } else {
    set planned [lreplace $planned $index $index]
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[string map {\\ {}} [[lindex $macros $i] getName]] overlaps [string map {\\ {}} [[lindex $macros $j] getName]]"
    }
  }
}
if {$failures == $macro_failures} {
  pass "[llength $macros] macros in R0 or MY, inside the core, on grid, apart, at their planned places"
}

# Keep-outs: no standard cell in a macro halo, a hard blockage or a pin
# channel too narrow for taps
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo $floorplan::halo
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] "halo of [$inst getName]"]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "hard blockage"]
  }
}
foreach blockage $floorplan::blockages {
  lassign $blockage x0 y0 x1 y1 kind
  if {$kind eq "channel"} {
    lappend keepouts [list $x0 $y0 $x1 $y1 "pin channel"]
  }
}
set intruders 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  incr placed
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 what
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      if {$intruders < 10} {
        fail "[$inst getName] lies in the $what"
      }
      incr intruders
      break
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells in keep-outs"
} else {
  pass "$placed placed cells clear of [llength $keepouts] keep-outs"
}
if {[catch {check_placement} message]} {
  fail "check_placement: $message"
} else {
  pass "check_placement"
}

# Pins: edge by prefix, layer direction, M7 at most, clk at the corner
set sides {
  luma_* west   mv_* west   dec_clk west
  fs_* north    sib_* north
  enc_* east
  clk south     rst_n south   dec_rst_n south   scan_* south   test_mode south
}
set die [$block getDieArea]
set pin_failures $failures
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    fail "port $name has no planned edge"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set layer [$box getTechLayer]
      set direction [$layer getDirection]
      set at ""
      if {[$box xMin] == [$die xMin]} { set at west }
      if {[$box xMax] == [$die xMax]} { set at east }
      if {[$box yMin] == [$die yMin]} { set at south }
      if {[$box yMax] == [$die yMax]} { set at north }
      if {$at ne $side} {
        fail "$name is on the [expr {$at eq "" ? "inside" : $at}] edge, planned $side"
      }
      if {[layer_number [$layer getName]] > 7} {
        fail "$name is on [$layer getName], signals stop at M7"
      }
      set wanted [expr {$side in {west east} ? "HORIZONTAL" : "VERTICAL"}]
      if {$direction ne $wanted} {
        fail "$name on [$layer getName] ([string tolower $direction]) across the $side edge"
      }
      if {$name eq "clk" && [$box xMax] - [$die xMin] > [floorplan::um 10]} {
        fail "clk is [microns [expr {[$box xMin] - [$die xMin]}]] um from the southwest corner"
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "$name has no pin"
  }
}
if {$failures == $pin_failures} {
  pass "$pin_count signal pins on their planned edges and layers"
}

# Signal wiring, where the layout is routed: layers named in the DEF's NETS
# section (special nets, the supply grid, are apart)
set high_wires 0
set def_file [open $layout_def r]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(^|\s)M(8|9)(\s|$)} $line]} {
    incr high_wires
  }
}
close $def_file
if {$high_wires > 0} {
  fail "$high_wires signal wires above M7"
} else {
  pass "no signal wire above M7"
}

# Scan: every flop a scan flop but the reset synchronizers, two a reset
set kept [scan_rules::reset_synchronizers $block [setting RESET_PORTS {rst_n dec_rst_n}]]
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![scan_rules::is_flop $master_name]} {
    continue
  }
  if {[scan_rules::is_scan_flop $master_name]} {
    incr scan
  } elseif {[lsearch -exact $kept $inst] < 0} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
set synchronizers [expr {[llength $kept] / 2}]
puts "check_layout: $scan scan flops, [llength $kept] reset synchronizer flops in $synchronizers synchronizers"
if {[llength $plain] > 0} {
  foreach entry [lrange $plain 0 9] {
    fail "$entry is not a scan flop"
  }
  fail "[llength $plain] flops outside the scan chains"
} elseif {[llength $kept] % 2 != 0 || $scan == 0} {
  fail "reset synchronizers or scan flops missing"
} else {
  pass "every flop a scan flop but the reset synchronizers"
}

# Threshold flavors of the standard cells, clock buffers included, taps and
# fill left out
set flavors [dict create]
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] match flavor]} {
    set flavor other
  }
  dict incr flavors $flavor
  incr counted
}
set shares {}
foreach flavor [lsort [dict keys $flavors]] {
  lappend shares [format "%s %d (%.2f%%)" $flavor [dict get $flavors $flavor] \
    [expr {100.0 * [dict get $flavors $flavor] / $counted}]]
}
puts "check_layout: $counted cells by flavor: [join $shares {, }]"
set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
set slvt_percent [expr {$counted > 0 ? 100.0 * $slvt / $counted : 100.0}]
if {$slvt_percent > $slvt_max} {
  fail [format "SLVT share %.2f%% over %s%%" $slvt_percent $slvt_max]
} else {
  pass [format "SLVT share %.2f%% within %s%%" $slvt_percent $slvt_max]
}

if {$failures > 0} {
  puts "check_layout: $failures failures"
  exit 1
}
puts "check_layout: all checks passed"
exit 0
