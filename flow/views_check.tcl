# Hand-off views read back in OpenROAD: the abstract with its timing models,
# and the netlist with its parasitics and constraints
set flow_dir [file dirname [file normalize [info script]]]
cd [file dirname $flow_dir]
source [file join $flow_dir layout_views.tcl]

set views $::env(VIEWS_DIR)
set failures 0

proc fail {message} {
  global failures
  puts "views_check: FAIL $message"
  incr failures
}

proc note {message} {
  puts "views_check: $message"
}

proc worst {kind} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
}

switch $::env(CHECK_STEP) {
  abstract {
    read_lef $layout_views::platform/lef/asap7_tech_1x_201209.lef
    read_lef [file join $views rse.lef]
    set master [[ord::get_db] findMaster rse]
    if {$master eq "NULL"} {
      fail "no macro rse in rse.lef"
      exit 1
    }
    set pins [dict create]
    foreach term [$master getMTerms] {
      dict incr pins [$term getSigType]
    }
    set layers {}
    foreach obstruction [$master getObstructions] {
      set layer [[$obstruction getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
    note [format "abstract: %.3f by %.3f um, pins %s, obstructions on %s" \
      [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $pins [join $layers " "]]
    foreach supply {POWER GROUND} {
      if {![dict exists $pins $supply]} {
        fail "abstract: no $supply pin"
      }
    }

    # A top that holds only the block, with a port for each of its pins
    set ports {}
    set channel [open [file join $views rse.v] r]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line match direction range name]} {
        lappend ports [list $direction $range $name]
      }
      if {[regexp {^\s*wire\s} $line]} {
        break
      }
    }
    close $channel
    set top [file join $views check rse_top.v]
    file mkdir [file dirname $top]
    set channel [open $top w]
    puts $channel "module rse_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
      lassign $port direction range name
      puts $channel "  $direction $range$name;"
    }
    puts $channel "  rse u_rse ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $channel "endmodule"
    close $channel
    note "abstract: top with [llength $ports] ports in [file tail $top]"

    set corner $::env(CORNER)
    read_liberty [file join $views rse_$corner.lib]
    read_verilog $top
    link_design rse_top

    # Clocks at the top's pins, ports without outside delay
    create_clock -name clk -period 709.2 [get_ports clk]
    create_clock -name dec_clk -period 909.0 [get_ports dec_clk]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk [get_ports -filter "direction == input" {enc_* fs_* sib_*}]
    set_output_delay 0 -clock clk [get_ports -filter "direction == output" {enc_* fs_* sib_*}]
    set_input_delay 0 -clock dec_clk [get_ports -filter "direction == input" {luma_* mv_*}]
    set_output_delay 0 -clock dec_clk [get_ports -filter "direction == output" {luma_* mv_*}]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    note "abstract $corner: setup slack [worst max] ps, hold slack [worst min] ps"
    report_checks -path_delay max -format end -group_path_count 3
    report_checks -path_delay min -format end -group_path_count 3
    report_checks -path_delay max -to [all_outputs] -group_path_count 1
    report_checks -path_delay min -to [all_outputs] -group_path_count 1
  }

  access {
    # The abstract placed in a top of its own, where the detailed router must
    # find an access point on every pin of the block
    read_lef $layout_views::platform/lef/asap7_tech_1x_201209.lef
    read_lef $layout_views::platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef [file join $views rse.lef]
    read_liberty [file join $views rse_SS.lib]
    read_verilog [file join $views check rse_top.v]
    link_design rse_top
    initialize_floorplan -die_area {0 0 330 450} -core_area {10 10 320 440} -site asap7sc7p5t
    source $layout_views::platform/openRoad/make_tracks.tcl
    place_macro -macro_name u_rse -location {20 20} -orientation R0
    set_routing_layers -signal M2-M7
    place_pins -hor_layers M4 -ver_layers M5
    pin_access -verbose 1
    note "access: every pin of the abstract has an access point"
  }

  flat {
    set mode $::env(MODE)
    layout_views::read_lefs
    layout_views::read_slow_liberty
    read_verilog [file join $views rse.v]
    link_design rse
    read_spef [file join $views rse_SS.spef]
    read_sdc [file join $views rse_$mode.sdc]

    # Every driver of a loaded net must have parasitics; unused outputs
    # (adder carries, memory read bits that nothing reads) have none
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [split [sta::redirect_string_end] "\n"]
    if {[lsearch -regexp $report {^Found \d+ unannotated drivers}] < 0} {
      fail "flat: no parasitic annotation report"
    }
    set block [ord::get_db_block]
    set bare 0
    set unloaded 0
    foreach line $report {
      set driver [string trim $line]
      if {$driver eq "" || [string match "Found *" $driver]} {
        continue
      }
      set term [$block findITerm $driver]
      if {$term eq "NULL"} {
        set term [$block findBTerm $driver]
      }
      if {$term eq "NULL"} {
        incr bare
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr unloaded
      } else {
        incr bare
      }
    }
    note "flat: $unloaded drivers without parasitics drive nothing"
    if {$bare > 0} {
      fail "flat: $bare drivers of loaded nets without parasitics"
    }
    note "flat $mode SS: setup slack [worst max] ps, hold slack [worst min] ps"
    report_checks -path_delay max -group_path_count 1
    report_checks -path_delay min -group_path_count 1
  }
}

if {$failures > 0} {
  note "$failures failures"
  exit 1
}
note "all checks passed"
exit 0
