# Pin placement (FOOTPRINT_TCL or IO_CONSTRAINTS), once rows and tracks exist; needs no variables
source [file join [file dirname [info script]] floorplan_geometry.tcl]

namespace eval pins {
  namespace upvar ::floorplan block block dbu dbu tech tech

  proc ports {pattern} {
    variable block
    set names {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        lappend names $name
      }
    }
    return [lsort -dictionary $names]
  }

  # Spread pins evenly between two coordinates along one edge, alternating
  # between two layers, each pin on the nearest track of its layer
  proc spread {names edge from to layers} {
    variable block
    variable tech
    variable dbu
    set count [llength $names]
    if {$count == 0} {
      error "pins: nothing to place on the $edge edge"
    }
    set step [expr {double($to - $from) / $count}]
    foreach layer_name $layers {
      set pitch($layer_name) [track_pitch $layer_name $edge]
      set needed [expr {$count * $pitch($layer_name) * 2.0 / [llength $layers]}]
      if {$needed > $to - $from} {
        error "pins: [lindex $names 0] and [expr {$count - 1}] more do not fit on $layer_name"
      }
    }
    set index 0
    foreach name $names {
      set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
      set along [expr {$from + ($index + 0.5) * $step}]
      switch $edge {
        west  { set location [list $::floorplan::die_x0 $along] }
        east  { set location [list $::floorplan::die_x1 $along] }
        south { set location [list $along $::floorplan::die_y0] }
        north { set location [list $along $::floorplan::die_y1] }
      }
      lassign $location x y
      place_pin -pin_name $name -layer $layer_name \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -force_to_die_boundary
      incr index
    }
  }

  proc track_pitch {layer_name edge} {
    variable block
    variable tech
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if {$edge eq "west" || $edge eq "east"} {
      return [lindex [$grid getGridPatternY 0] 2]
    }
    return [lindex [$grid getGridPatternX 0] 2]
  }

  # Signals stay on M1 to M7: M4 and M6 across the east and west edges,
  # M5 and M7 across the north and south edges
  set horizontal {M4 M6}
  set vertical {M5 M7}
  set margin [::floorplan::um 2]

  # West: decoder streams in the band between the source ring and the
  # vector store, luma next to the ring, records next to the store
  set band_y0 [expr {$::floorplan::vector_y1 + $margin}]
  set band_y1 [expr {$::floorplan::ring_y0 - $margin}]
  set middle [expr {($band_y0 + $band_y1) / 2}]
  set luma [ports luma_*]
  set records [ports mv_*]
  set luma_y0 [expr {$band_y1 - ($band_y1 - $band_y0) * [llength $luma] / ([llength $luma] + [llength $records])}]
  spread $records west $band_y0 $luma_y0 $horizontal
  spread $luma west $luma_y0 $band_y1 $horizontal
  place_pin -pin_name dec_clk -layer M6 \
    -location [list [expr {double($::floorplan::die_x0) / $dbu}] [expr {double($luma_y0) / $dbu}]] \
    -force_to_die_boundary

  # North: frame store over the reference array, sibling tokens over the
  # channel west of it, where the token counters sit
  spread [ports fs_*] north $::floorplan::ref_x0 $::floorplan::ref_x1 $vertical
  set sibling_x0 [expr {min($::floorplan::ring_x1, $::floorplan::ref_x0 - [::floorplan::um 10])}]
  spread [ports sib_*] north $sibling_x0 $::floorplan::ref_x0 $vertical

  # East: window data across the array's height, and the other encoder
  # channels below the array beside the scheduler and source output
  # The handshake and beat flags sit in the middle of the data pins: the
  # encoder's ready drives the enables of the head register's clock gates,
  # which are spread along the whole array, and from the top end it missed
  # setup at SS by 72 ps (run 024).
  set window_data [ports enc_win_data*]
  set window_flags {}
  foreach name [ports enc_win_*] {
    if {$name ni $window_data} {
      lappend window_flags $name
    }
  }
  set half [expr {[llength $window_data] / 2}]
  set window [concat [lrange $window_data 0 [expr {$half - 1}]] $window_flags [lrange $window_data $half end]]
  spread $window east $::floorplan::ref_y0 $::floorplan::ref_y1 $horizontal
  set others {}
  foreach prefix {enc_req_ enc_done_ enc_hint_ enc_rel_ enc_src_} {
    set others [concat $others [ports ${prefix}*]]
  }
  spread [lreverse $others] east [expr {$::floorplan::core_y0 + $margin}] [expr {$::floorplan::ref_y0 - $margin}] $horizontal

  # South: the clock within 10 um of the southwest corner, then resets, test
  # controls and the scan ends along the edge
  place_pin -pin_name clk -layer M7 \
    -location [list [expr {double($::floorplan::die_x0) / $dbu + 5.0}] [expr {double($::floorplan::die_y0) / $dbu}]] \
    -force_to_die_boundary
  set controls {rst_n dec_rst_n scan_en test_mode}
  set control_x0 [expr {$::floorplan::core_x0 + $::floorplan::clock_corner}]
  spread $controls south $control_x0 [expr {$control_x0 + [::floorplan::um 8]}] $vertical
  set scan {}
  for {set chain 0} {$chain < 32} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  spread $scan south [expr {$control_x0 + [::floorplan::um 10]}] [expr {$::floorplan::core_x1 - $margin}] $vertical

  # Every signal pin must have been placed here
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "pins: no place for [llength $missing] ports: [lrange $missing 0 9]"
  }
}
