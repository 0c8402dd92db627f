# ===========================================================================
# scan_trace.tcl: clock domains and drivers of scan flops
# ===========================================================================

proc input_terms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set ::clock_ports [dict create]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[dict exists $::clock_ports [$net getName]]} {
      return [dict get $::clock_ports [$net getName]]
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs [input_terms $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}
