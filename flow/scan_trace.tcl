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

# Buffers and inverters of any family, the clock ones included
proc is_repeater {master} {
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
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

# Instance that drives a net, looking back through buffers and inverters
proc source_inst {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return $inst
    }
    set net [[lindex [input_terms $inst] 0] getNet]
  }
  return ""
}

# Next scan flop from a net, through buffers and inverters
proc next_flop {net} {
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[is_repeater [$inst getMaster]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
        }
      }
    }
    set front $next
  }
  return ""
}
