# Kit and memory views for the project's scripts on a layout DEF
namespace eval layout_views {
  variable platform $::env(FLOW_HOME)/platforms/asap7
  variable macros {fakeram7_256x256 fakeram7_64x256 fakeram_256x128}

  proc read_lefs {} {
    variable platform
    variable macros
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
      read_lef $platform/lef/$macro.lef
    }
  }

  proc read_layout {def} {
    read_lefs
    read_def $def
  }

  # Cell views at one corner (SS, TT or FF); the memories have a typical view only
  proc read_corner_liberty {corner} {
    variable platform
    variable macros
    set lib_dir $platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
      foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                          AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                          SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$group
      }
    }
    foreach macro $macros {
      read_liberty $lib_dir/$macro.lib
    }
  }

  proc read_slow_liberty {} {
    read_corner_liberty SS
  }

  # A routed layout with its extracted parasitics at one corner, timed with
  # propagated clocks under SDC; LAYOUT_DEF and SPEF from the environment.
  # A missing input ends the script as a failure of TOOL.
  proc read_extracted {tool corner sdc} {
    foreach name {LAYOUT_DEF SPEF} {
      if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "$tool: FAIL $name is not set or cannot be read"
        exit 1
      }
    }
    read_corner_liberty $corner
    read_layout $::env(LAYOUT_DEF)
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
  }
}
