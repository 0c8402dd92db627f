# ===========================================================================
# check.tcl: constraints, macros, supplies and scan of a placed level
# ===========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_trace.tcl
load_stage 5_stitch
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report $layout/6_check.unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained 0
set in [open $report]
while {[gets $in line] >= 0} {
  regexp {There are ([0-9]+) unconstrained endpoints} $line -> unconstrained
}
close $in
puts "unconstrained endpoints: $unconstrained"
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints, listed in $report"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

if {[catch {check_placement} message]} {
  lappend failures "cells placed illegally: $message"
}

# standard cells inside a macro keep-out
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      break
    }
  }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unpowered
      if {$unpowered <= 10} {
        puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unpowered > 0} {
  lappend failures "$unpowered supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# ---------------------------------------------------------------------------
# Scan chains, followed from each scan input
# ---------------------------------------------------------------------------

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { continue }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last ""
  while {$net ne "NULL"} {
    set inst [next_flop $net]
    if {$inst eq ""} { break }
    incr length
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {[lsearch $domains $domain] < 0} { lappend domains $domain }
    set last $inst
    set net [[$inst findITerm QN] getNet]
    if {$length > 100000} { break }
  }
  set ends_on_sync false
  if {$last ne ""} {
    set source [source_inst [[$last findITerm D] getNet]]
    if {$source ne "" && [[$source getMaster] isSequential] && ![[$source getMaster] isBlock]} {
      set source_domain [clock_port [[$source findITerm CLK] getNet]]
      if {$source_domain ne [lindex $domains 0]} { set ends_on_sync true }
    }
  }
  lappend chains [format {{"index": %d, "length": %d, "domains": ["%s"], "ends_on_sync": %s}} \
    $index $length [join $domains {", "}] $ends_on_sync]
}

# ---------------------------------------------------------------------------
# Facts for the floorplan check
# ---------------------------------------------------------------------------
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TAPCELL* [$master getName]]} { continue }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

set spare_facts {}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} { continue }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SDFHx1 [$inst getName]]} {
    set box [$inst getBBox]
    lappend spare_facts "\[[microns [expr {([$box xMin] + [$box xMax]) / 2}]], [microns [expr {([$box yMin] + [$box yMax]) / 2}]]\]"
  }
}

set row_facts {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_facts "\[[microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}

set macro_facts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend macro_facts [format {{"name": "%s", "master": "%s", "orient": "%s", "x0": %s, "y0": %s, "x1": %s, "y1": %s}} \
    [string map {\\ \\\\} [$macro getName]] [[$macro getMaster] getName] [$macro getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set die [$block getDieArea]
set pin_facts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} { continue }
  set box [$bterm getBBox]
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] { set layer [[$shape getTechLayer] getName] }
  }
  lappend pin_facts [format {{"name": "%s", "x": %s, "y": %s, "layer": "%s"}} [$bterm getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $layer]
}

set grid_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} { continue }
      set name [[$shape getTechLayer] getName]
      if {[lsearch $grid_layers $name] < 0} { lappend grid_layers $name }
    }
  }
}

set facts $layout/6_check.facts.json
set out [open $facts w]
puts $out "\{\"design\": \"$::env(DESIGN)\","
puts $out " \"die\": \[[microns [$die xMin]], [microns [$die yMin]], [microns [$die xMax]], [microns [$die yMax]]\],"
puts $out " \"core\": \[[microns [$core xMin]], [microns [$core yMin]], [microns [$core xMax]], [microns [$core yMax]]\],"
puts $out [format { "cell_area": %.3f, "cells": %d, "slvt": %d, "keepout_intruders": %d,} $cell_area $cells $slvt $intruders]
puts $out [format { "spare_area": %.3f, "spares": [%s],} $spare_area [join $spare_facts {, }]]
puts $out " \"rows\": \[[join $row_facts {, }]\],"
puts $out " \"grid_layers\": \[\"[join $grid_layers {", "}]\"\],"
puts $out " \"routing\": \[\"$::env(MIN_ROUTING_LAYER)\", \"$::env(MAX_ROUTING_LAYER)\"\],"
puts $out " \"failures\": \[[join [lmap failure $failures {format {"%s"} [string map {\" ' \\ /} $failure]}] {, }]\],"
puts $out " \"macros\": \[[join $macro_facts ",\n  "]\],"
puts $out " \"chains\": \[[join $chains ",\n  "]\],"
puts $out " \"pins\": \[[join $pin_facts ",\n  "]\]\}"
close $out

puts [exec python3 $::env(FLOW_DIR)/check_floorplan.py $layout/1_floorplan.facts.json $facts $layout/6_check.rpt]
