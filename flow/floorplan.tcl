# Macro placement hook (MACRO_PLACEMENT_TCL); needs MACRO_ROWS_HALO_X/Y equal to the halo below (2 um)
source [file join [file dirname [info script]] floorplan_geometry.tcl]

# Macros are found by master and told apart by the indices of their
# hierarchical names, taken in order from the bracketed numbers:
#   source ring   fakeram7_256x256  the last index, ring position 0 to 8
#                                   (u_src_ring.g_ring[m].u_ring.u_macro)
#   reference     fakeram7_64x256   the numbers after "row" and "col", else the last two
#                                   indices as row bank and column bank, else one index k
#                                   as row bank k % 6 and column bank k / 6
#                                   (u_win_sched.g_row_bank[r].g_col_bank[c].u_bank.u_macro)
#   vector store  fakeram_256x128   the last two indices as block-row half and macro of
#                                   the pair, else one index k as half k / 2 and macro k % 2
#                                   (u_mv_store.g_store[k].u_store.u_macro)
namespace eval floorplan {
  proc indices {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set numbers {}
    foreach {match number} [regexp -all -inline {\[(\d+)\]} $name] {
      lappend numbers $number
    }
    return $numbers
  }

  proc named_index {inst word} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp -nocase "${word}\[a-z_\]*\\\[(\\d+)\\\]" $name match number]} {
      return $number
    }
    return ""
  }

  proc macros_of {master_name count} {
    variable block
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend found $inst
      }
    }
    if {[llength $found] != $count} {
      error "floorplan: [llength $found] instances of $master_name, expected $count"
    }
    return $found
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

  # Source ring: column m / 3 from the west, row m % 3 from the north
  foreach inst [macros_of $ring_master 9] {
    set position [lindex [indices $inst] end]
    set column [expr {$position / 3}]
    set row [expr {$position % 3}]
    place $inst [lindex $ring_col_x $column] [lindex $ring_rows_y $row] [lindex $ring_col_orient $column]
  }

  # Reference array: row bank 0 at the top of each column
  foreach inst [macros_of $ref_master 12] {
    set numbers [indices $inst]
    set row_bank [named_index $inst row]
    set column_bank [named_index $inst col]
    if {$row_bank eq "" || $column_bank eq ""} {
      if {[llength $numbers] >= 2} {
        lassign [lrange $numbers end-1 end] row_bank column_bank
      } else {
        set row_bank [expr {[lindex $numbers end] % 6}]
        set column_bank [expr {[lindex $numbers end] / 6}]
      }
    }
    place $inst [lindex $ref_col_x $column_bank] [lindex $ref_rows_y $row_bank] [lindex $ref_col_orient $column_bank]
  }

  # Vector store: one pair per block-row half, facing its channel
  foreach inst [macros_of $vector_master 4] {
    set numbers [indices $inst]
    if {[llength $numbers] >= 2} {
      lassign [lrange $numbers end-1 end] half member
    } else {
      set half [expr {[lindex $numbers end] / 2}]
      set member [expr {[lindex $numbers end] % 2}]
    }
    set slot [expr {2 * $half + $member}]
    place $inst [lindex $vector_x $slot] $vector_y0 [lindex $vector_orient $slot]
  }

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
