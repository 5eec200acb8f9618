# Hand-off views of a routed layout, one kind of view or one corner a session
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir layout_views.tcl]

set views $::env(VIEWS_DIR)
set odb $::env(LAYOUT_ODB)

switch $::env(VIEW_STEP) {
  layout {
    read_db $odb

    # Abstract: signal and supply pins, and each layer in use blocked over the block
    write_abstract_lef -bloat_occupied_layers [file join $views rse.lef]

    # Netlist without taps, fill and other cells that have no signal pin
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
          if {[$pin getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        if {$signals == 0} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical [file join $views rse.v]

    # Pin map: edge, layer and centre of each signal pin (um), and the supply
    # pins' shapes
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set channel [open [file join $views rse_pins.txt] w]
    puts $channel "# pin edge layer x y"
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          set edge inside
          if {[$box xMin] <= [$die xMin]} {
            set edge west
          } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
          } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
          } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
          }
          puts $channel [format "%s %s %s %.3f %.3f" [$bterm getName] $edge [[$box getTechLayer] getName] $x $y]
        }
      }
    }
    close $channel

    # Parasitics
    # The kit has one set of extraction rules, so one extraction serves every
    # corner and the corner files are copies.
    extract_parasitics -ext_model_file $layout_views::platform/rcx_patterns.rules
    write_spef [file join $views rse_SS.spef]
    foreach corner {TT FF} {
      file copy -force [file join $views rse_SS.spef] [file join $views rse_$corner.spef]
    }
  }

  sdc {
    set mode $::env(MODE)
    layout_views::read_corner_liberty SS
    read_db $odb
    read_spef [file join $views rse_SS.spef]
    set ::clock_tree_built 1
    source constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc [file join $views rse_$mode.sdc]
  }

  liberty {
    set corner $::env(CORNER)
    layout_views::read_corner_liberty $corner
    read_db $odb
    read_spef [file join $views rse_$corner.spef]

    # Functional constraints without a driving cell on the clock ports, which
    # the model would otherwise add to every arc
    set channel [open [file join $views rse_func.sdc] r]
    set kept {}
    set clock_ports {}
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line match port]} {
        lappend clock_ports $port
      }
      if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line match port] && $port in $clock_ports} {
        continue
      }
      lappend kept $line
    }
    close $channel
    eval [join $kept "\n"]

    write_timing_model -library_name rse_$corner [file join $views rse_$corner.lib]
  }
}
