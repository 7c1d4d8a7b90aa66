# =============================================================================
# netlist.tcl : net tracing procedures shared by scan and floorplan scripts
# =============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists ::clock_of_net($name)]} {
    return $::clock_of_net($name)
  }

  # Clock nets have thousands of pins, so each net is traced once.
  set port ""
  set driver [net_driver $net]
  if {$driver eq ""} {
    set port ""
  } elseif {[string match *dbBTerm* $driver]} {
    set port [$driver getName]
  } else {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [$inst findITerm CLK]]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set port [clock_port [lindex [signal_inputs $inst] 0]]
    }
  }
  set ::clock_of_net($name) $port
  return $port
}
