# Macro placement hook (MACRO_PLACEMENT_TCL); needs MACRO_ROWS_HALO_X/Y equal to the halo below (2 um)
source [file join [file dirname [info script]] floorplan_geometry.tcl]

namespace eval floorplan {
  # Macros by hierarchical name
  # Each memory named in places (name to x, y and orientation) is placed there.
  # A netlist whose memories differ from these names in count or spelling stops
  # the floorplan here, rather than have a memory placed in the wrong slot.
  proc place_named {master_name places} {
    variable block
    set found [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        dict set found [string map {\\ {}} [$inst getName]] $inst
      }
    }
    set missing {}
    foreach name [dict keys $places] {
      if {![dict exists $found $name]} {
        lappend missing $name
      }
    }
    set unknown {}
    foreach name [dict keys $found] {
      if {![dict exists $places $name]} {
        lappend unknown $name
      }
    }
    if {[llength $missing] > 0 || [llength $unknown] > 0} {
      error "floorplan: [dict size $found] instances of $master_name, expected [dict size $places];\
        missing: [join $missing {, }]; not expected: [join $unknown {, }]"
    }
    dict for {name place} $places {
      place [dict get $found $name] {*}$place
    }
  }

  proc place {inst x y orient} {
    variable dbu
    variable halo
    place_macro -macro_name [$inst getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -orientation $orient
    set location [$inst getLocation]
    if {[lindex $location 0] != $x || [lindex $location 1] != $y} {
      error "floorplan: [$inst getName] moved to $location from $x $y"
    }
    odb::dbBox_create $inst $halo $halo $halo $halo
  }

  # Source ring: macro m in column m / 3 from the west, row m % 3 from the north
  set places [dict create]
  for {set m 0} {$m < 9} {incr m} {
    set column [expr {$m / 3}]
    dict set places "u_src_ring.g_ring\[$m\].u_ring.u_macro" [list [lindex $ring_col_x $column] \
      [lindex $ring_rows_y [expr {$m % 3}]] [lindex $ring_col_orient $column]]
  }
  place_named $ring_master $places

  # Reference array: row bank 0 at the top of each column
  set places [dict create]
  for {set row_bank 0} {$row_bank < 6} {incr row_bank} {
    for {set column_bank 0} {$column_bank < 2} {incr column_bank} {
      dict set places "u_win_sched.g_row_bank\[$row_bank\].g_col_bank\[$column_bank\].u_bank.u_macro" \
        [list [lindex $ref_col_x $column_bank] [lindex $ref_rows_y $row_bank] [lindex $ref_col_orient $column_bank]]
    }
  }
  place_named $ref_master $places

  # Vector store: macros 0 and 1 hold one block-row half, 2 and 3 the other,
  # each pair facing its channel
  set places [dict create]
  for {set k 0} {$k < 4} {incr k} {
    dict set places "u_mv_store.g_store\[$k\].u_store.u_macro" \
      [list [lindex $vector_x $k] $vector_y0 [lindex $vector_orient $k]]
  }
  place_named $vector_master $places

  # Rows beside the macros, and none in channels too narrow for taps. A
  # hard blockage there would cover the end caps that tapcell still puts
  # into the short rows, and detailed placement stops on that.
  cut_rows -halo_width_x [expr {double($halo) / $dbu}] -halo_width_y [expr {double($halo) / $dbu}] \
    -row_min_width [expr {double($tap_row_min) / $dbu}]

  # Channel mouths and the clock corner
  foreach blockage $blockages {
    lassign $blockage x0 y0 x1 y1 kind
    if {$kind eq "soft"} {
      set box [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
      $box setSoft
    }
    if {$kind eq "partial"} {
      set box [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
      $box setMaxDensity $pin_edge_density
    }
  }

  report
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts [format "floorplan: %-40s %-4s %8.3f %8.3f" [string map {\\ {}} [$inst getName]] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
  }
}

# The core reset synchronizer, by the memories just placed
source [file join [file dirname [info script]] reset_region.tcl]
