# ===========================================================================
# floorplan.tcl: die, macros and pins from the floorplan plan
# ===========================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

# ---------------------------------------------------------------------------
# Design facts for the plan
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set cell_area 0.0
set cells 0
set flops 0
set swap_gain 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {SIGNAL CLOCK} [$net getSigType]] >= 0} {
        lappend pins "[json_string [[$iterm getMTerm] getName]]: [json_string [$net getName]]"
      }
    }
    lappend macros [format {{"name": %s, "master": %s, "width": %.4f, "height": %.4f, "pins": {%s}}} \
      [json_string [$inst getName]] [json_string [$master getName]] \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
      [join $pins ", "]]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  # scan flops replace the plain ones after the floorplan
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
    incr flops
    set scan [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavor"]
    set gain [expr {([$scan getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    set swap_gain [expr {$swap_gain + $gain}]
  }
}

# pin centres of hardened blocks, for ports that line up with them
set block_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set block_masters [$master getName] $master
  }
}
set masters {}
dict for {name master} $block_masters {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[lsearch {SIGNAL CLOCK} [$mterm getSigType]] < 0} { continue }
    set box [$mterm getBBox]
    lappend pins [format {%s: [%.4f, %.4f]} [json_string [$mterm getName]] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lappend masters "[json_string $name]: {[join $pins {, }]}"
}

set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [format {{"name": %s, "direction": %s, "net": %s}} \
    [json_string [$bterm getName]] [json_string [$bterm getIoType]] [json_string [[$bterm getNet] getName]]]
}

set facts $layout/1_floorplan.facts.json
set out [open $facts w]
puts $out "\{\"design\": [json_string $::env(DESIGN)],"
puts $out [format { "cell_area": %.3f, "cells": %d, "flops": %d, "swap_gain": %.3f,} \
  $cell_area $cells $flops $swap_gain]
puts $out " \"macros\": \[[join $macros ",\n  "]\],"
puts $out " \"masters\": {[join $masters ",\n  "]},"
puts $out " \"ports\": \[[join $ports ",\n  "]\]}"
close $out

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------
set plan $layout/1_floorplan.plan.tcl
puts [exec python3 $::env(FLOW_DIR)/floorplan.py $facts $plan]
source $plan

# ---------------------------------------------------------------------------
# Macros held, ports placed
# ---------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {![$inst isPlaced]} {
    error "macro [$inst getName] was left unplaced"
  }
  $inst setPlacementStatus FIRM
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] was left unplaced"
  }
}

save_stage 1_floorplan
