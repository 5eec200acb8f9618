# Floorplan places from the core box and macro sizes, in database units

namespace eval floorplan {
  variable block [ord::get_db_block]
  variable tech [[ord::get_db] getTech]
  variable dbu [$block getDbUnitsPerMicron]

  proc um {value} {
    variable dbu
    return [expr {round($value * $dbu)}]
  }

  proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "floorplan: no LEF master $name"
    }
    return $master
  }

  # Core box and placement grid
  set core [$block getCoreArea]
  variable core_x0 [$core xMin]
  variable core_y0 [$core yMin]
  variable core_x1 [$core xMax]
  variable core_y1 [$core yMax]
  variable core_w [expr {$core_x1 - $core_x0}]
  variable core_h [expr {$core_y1 - $core_y0}]
  set die [$block getDieArea]
  variable die_x0 [$die xMin]
  variable die_y0 [$die yMin]
  variable die_x1 [$die xMax]
  variable die_y1 [$die yMax]

  set first_row [lindex [$block getRows] 0]
  variable site_w [[$first_row getSite] getWidth]
  variable row_h [[$first_row getSite] getHeight]

  # Margins and channels (um)
  variable crossbar_min [um 60]
  variable east_strip_target [um 30]
  variable east_strip_min [um 30]
  variable tap_row_min [um 14]
  variable pin_channel_min [um 5]
  variable pin_channel_max [um 10.03]
  variable clock_corner [um 20]
  variable halo [um 2]

  # Back-to-back macros keep a gap: abutted, their edge obstructions on M1 to
  # M4 stood 14 nm apart, which the router reported as 13 spacing faults
  variable back_gap [um 0.2]
  variable mouth [um 5]

  # Macros
  variable ring_master fakeram7_256x256
  variable ref_master fakeram7_64x256
  variable vector_master fakeram_256x128
  foreach kind {ring ref vector} {
    set master [master_of [set ${kind}_master]]
    variable ${kind}_w [$master getWidth]
    variable ${kind}_h [$master getHeight]
  }

  # Snap to the site grid, counted from the core origin
  proc snap_x {x direction} {
    variable core_x0
    variable site_w
    set steps [expr {double($x - $core_x0) / $site_w}]
    if {$direction eq "up"} {
      set steps [expr {int(ceil($steps - 1e-9))}]
    } else {
      set steps [expr {int(floor($steps + 1e-9))}]
    }
    return [expr {$core_x0 + $steps * $site_w}]
  }

  # Snap to a row that also puts the macro's M4 pins on M4 tracks, so that
  # the macro placer leaves the macro where we put it
  proc snap_y {y direction master_name} {
    variable core_y0
    variable row_h
    variable block
    variable tech
    set grid [$block findTrackGrid [$tech findLayer M4]]
    lassign [$grid getGridPatternY 0] track_origin track_count track_step
    set pin_offset [pin_center_y $master_name]
    set steps [expr {double($y - $core_y0) / $row_h}]
    if {$direction eq "up"} {
      set base [expr {int(ceil($steps - 1e-9))}]
      set step 1
    } else {
      set base [expr {int(floor($steps + 1e-9))}]
      set step -1
    }
    for {set n 0} {$n < 64} {incr n} {
      set candidate [expr {$core_y0 + ($base + $n * $step) * $row_h}]
      if {($candidate + $pin_offset - $track_origin) % $track_step == 0} {
        return $candidate
      }
    }
    puts "floorplan: no row puts $master_name pins on M4 tracks; rows only"
    return [expr {$core_y0 + $base * $row_h}]
  }

  proc pin_center_y {master_name} {
    set master [master_of $master_name]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    return 0
  }

  # Columns, west to east:
  #   source ring  MY | channel | R0 MY | channel
  #   reference    MY | crossbar channel | R0 | east strip
  # The west channels get what the crossbar and the east strip leave over.
  variable east_strip $east_strip_target
  set spare [expr {$core_w - 3 * $ring_w - $back_gap - 2 * $ref_w - $crossbar_min - $east_strip}]
  if {$spare < 2 * $pin_channel_min} {
    set east_strip [expr {max($east_strip_min, $east_strip - (2 * $pin_channel_min - $spare))}]
    set spare [expr {$core_w - 3 * $ring_w - $back_gap - 2 * $ref_w - $crossbar_min - $east_strip}]
  }
  if {$spare < 2 * $pin_channel_min} {
    error "floorplan: core [expr {$core_w / $dbu}] um wide leaves no pin channels west of the reference array"
  }
  variable ring_channel [expr {min($spare / 2, $pin_channel_max)}]

  # Reference array
  variable ref_x1 [snap_x [expr {$core_x1 - $east_strip}] down]
  variable ref_col_x [list 0 [snap_x [expr {$ref_x1 - $ref_w}] down]]
  lset ref_col_x 0 [snap_x [expr {[lindex $ref_col_x 1] - $crossbar_min - $ref_w}] down]
  variable ref_col_orient {MY R0}
  variable ref_x0 [lindex $ref_col_x 0]
  variable crossbar [expr {[lindex $ref_col_x 1] - $ref_x0 - $ref_w}]
  variable east_strip [expr {$core_x1 - $ref_x1}]

  # Stack macros upward from a base, each on its own snapped row, so that the
  # gaps between them stay under one track period. Returns the bottom edges.
  proc stack {base count height master_name} {
    set edges [list $base]
    for {set i 1} {$i < $count} {incr i} {
      lappend edges [snap_y [expr {[lindex $edges end] + $height}] up $master_name]
    }
    return $edges
  }

  # Refill and tokens above the array take a third of the height left over,
  # the scheduler, request queue and source output below it the rest
  set ref_height [expr {6 * $ref_h}]
  set base [snap_y [expr {$core_y0 + 2 * ($core_h - $ref_height) / 3}] down $ref_master]
  variable ref_rows_y [lreverse [stack $base 6 $ref_h $ref_master]]
  variable ref_y0 $base
  variable ref_y1 [expr {[lindex $ref_rows_y 0] + $ref_h}]

  # Source ring, flush with the west and north edges
  variable ring_col_x [list $core_x0]
  lappend ring_col_x [snap_x [expr {$core_x0 + $ring_w + $ring_channel}] up]
  lappend ring_col_x [snap_x [expr {[lindex $ring_col_x 1] + $ring_w + $back_gap}] up]
  variable ring_col_orient {MY R0 MY}
  variable ring_x1 [expr {[lindex $ring_col_x 2] + $ring_w}]
  set base [snap_y [expr {$core_y1 - 3 * $ring_h}] down $ring_master]
  while {[lindex [stack $base 3 $ring_h $ring_master] end] + $ring_h > $core_y1} {
    set base [snap_y [expr {$base - $row_h}] down $ring_master]
  }
  variable ring_rows_y [lreverse [stack $base 3 $ring_h $ring_master]]
  variable ring_y0 $base
  variable ring_y1 [expr {[lindex $ring_rows_y 0] + $ring_h}]
  variable gap_channel [expr {$ref_x0 - $ring_x1}]

  # Vector store, flush with the south edge, east of the clock corner:
  #   MY | channel | R0 MY | channel | R0
  variable vector_channel $ring_channel
  set x [snap_x [expr {$core_x0 + $clock_corner}] up]
  variable vector_x [list $x]
  lappend vector_x [snap_x [expr {$x + $vector_w + $vector_channel}] up]
  lappend vector_x [snap_x [expr {[lindex $vector_x 1] + $vector_w + $back_gap}] up]
  lappend vector_x [snap_x [expr {[lindex $vector_x 2] + $vector_w + $vector_channel}] up]
  variable vector_orient {MY R0 MY R0}
  variable vector_y0 [snap_y $core_y0 up $vector_master]
  variable vector_y1 [expr {$vector_y0 + $vector_h}]
  variable vector_x1 [expr {[lindex $vector_x 3] + $vector_w}]

  if {$vector_x1 > $ref_x0 && $vector_y1 > $ref_y0} {
    error "floorplan: vector store overlaps the reference array"
  }
  if {$ring_y0 < $vector_y1 + $tap_row_min} {
    error "floorplan: no band left between the source ring and the vector store"
  }

  # Keep-outs: {x0 y0 x1 y1 kind}, kind channel or soft
  # A pin channel under tap_row_min would get no taps, so it loses its rows
  # and keeps no cell; soft blockages keep the placer off its mouths.
  variable blockages {}
  proc add_channel {x0 y0 x1 y1} {
    variable blockages
    variable tap_row_min
    variable mouth
    variable halo
    variable core_y0
    variable core_y1
    if {$x1 - $x0 < $tap_row_min} {
      lappend blockages [list $x0 $y0 $x1 $y1 channel]
      if {$y0 - $mouth >= $core_y0} {
        lappend blockages [list [expr {$x0 - $halo}] [expr {$y0 - $mouth}] [expr {$x1 + $halo}] $y0 soft]
      }
      if {$y1 + $mouth <= $core_y1} {
        lappend blockages [list [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $mouth}] soft]
      }
    }
  }
  add_channel [expr {$core_x0 + $ring_w}] $ring_y0 [lindex $ring_col_x 1] $ring_y1
  add_channel $ring_x1 [expr {max($ring_y0, $ref_y0)}] $ref_x0 [expr {min($ring_y1, $ref_y1)}]
  add_channel [expr {[lindex $vector_x 0] + $vector_w}] $vector_y0 [lindex $vector_x 1] $vector_y1
  add_channel [expr {[lindex $vector_x 2] + $vector_w}] $vector_y0 [lindex $vector_x 3] $vector_y1

  # Pin edges of the reference array: about 520 pins a bank face the crossbar,
  # so cells there are thinned to leave the lower layers to the pins' wires
  variable pin_edge_strip [um 10]
  variable pin_edge_density 35
  set west_pins [expr {$ref_x0 + $ref_w}]
  set east_pins [lindex $ref_col_x 1]
  lappend blockages [list [expr {$west_pins + $halo}] $ref_y0 [expr {$west_pins + $pin_edge_strip}] $ref_y1 partial]
  lappend blockages [list [expr {$east_pins - $pin_edge_strip}] $ref_y0 [expr {$east_pins - $halo}] $ref_y1 partial]

  # Clock entry corner, kept for the clock root buffers
  lappend blockages [list $core_x0 $core_y0 [expr {$core_x0 + $clock_corner}] [expr {$core_y0 + $clock_corner}] soft]

  proc report {} {
    variable dbu
    foreach name {core_w core_h ring_channel gap_channel vector_channel crossbar east_strip
                  ring_y0 ref_x0 ref_y0 ref_y1 vector_y1} {
      variable $name
      puts [format "floorplan: %-15s %8.3f um" $name [expr {double([set $name]) / $dbu}]]
    }
  }
}
