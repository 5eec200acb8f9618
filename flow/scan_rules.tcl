# Flop classes of the kit and the reset synchronizers; sourced by the scan swap and the layout check
namespace eval scan_rules {
  namespace export twin_of is_flop is_scan_flop is_repeater source_of data_net reset_synchronizers

  # Scan twin of each plain flop. SDFH and SDFL have only QN, so a flop with
  # Q gets its polarity back from an inverter on D.
  proc twin_of {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name match edge drive suffix]} {
      return [list SDF${edge}x${drive}_$suffix same]
    }
    if {[regexp {^DFF([HL])Qx(\d)_(ASAP7_75t_\w+)$} $master_name match edge drive suffix]} {
      return [list SDF${edge}x${drive}_$suffix invert]
    }
    return ""
  }

  proc is_flop {master_name} {
    return [regexp {^(DFF|SDF)} $master_name]
  }

  proc is_scan_flop {master_name} {
    return [regexp {^SDF[HL]x} $master_name]
  }

  proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
  }

  # Driver of a net through buffers and inverters: a port name or an instance
  proc source_of {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      if {![is_repeater $driver]} {
        return [list inst $driver]
      }
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      set net $input
    }
    return ""
  }

  proc data_net {inst} {
    return [[$inst findITerm D] getNet]
  }

  # Reset synchronizers: a first stage samples a reset port, a second stage
  # samples a first stage. Both stay out of the chains.
  proc reset_synchronizers {block reset_ports} {
    set first {}
    foreach inst [$block getInsts] {
      if {![is_flop [[$inst getMaster] getName]]} {
        continue
      }
      lassign [source_of [data_net $inst]] kind name
      if {$kind eq "port" && [lsearch -exact $reset_ports $name] >= 0} {
        lappend first $inst
      }
    }
    set second {}
    foreach inst [$block getInsts] {
      if {![is_flop [[$inst getMaster] getName]]} {
        continue
      }
      lassign [source_of [data_net $inst]] kind driver
      if {$kind eq "inst" && [lsearch -exact $first $driver] >= 0} {
        lappend second $inst
      }
    }
    return [concat $first $second]
  }
}
