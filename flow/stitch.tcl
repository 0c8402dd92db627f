# ===========================================================================
# stitch.tcl: scan chains, scan enable tree and design repair
# ===========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_trace.tcl
load_stage 4_gplace
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Groups stand on a square grid over the core, fine enough for the spare
# share and no coarser than the reach allows. Where the reach sets the
# count, as over the sparse top, they stand on a diamond lattice instead:
# rows one pitch apart, groups two pitches apart in a row, every other row
# offset by one pitch. Its Manhattan reach is the pitch, as the square
# grid's is, with half the groups. Inputs are tied low, the flop is clocked
# and joins a chain like every other flop. The share is taken with a tenth
# to spare, because the repairs that follow add cells.
set db [ord::get_db]
set spare_kinds $::env(SPARE_CELLS)
set group_area 0.0
foreach kind $spare_kinds {
  set master [$db findMaster ${kind}_ASAP7_75t_L]
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set groups [expr {int(ceil(1.1 * $::env(SPARE_SHARE) / 100.0 * $cell_area / $group_area))}]
set diamond [expr {$::env(SPARE_LATTICE) eq "diamond"}]
if {$diamond} {
  set pitch $::env(SPARE_PITCH)
  set columns [expr {int(ceil($core_width / (2 * $pitch)))}]
} else {
  set pitch [expr {min(sqrt($core_width * $core_height / $groups), $::env(SPARE_PITCH))}]
  set columns [expr {int(ceil($core_width / $pitch))}]
}
set rows [expr {int(ceil($core_height / $pitch))}]

# A point in a keep-out moves to the nearest side of its macro that is free,
# and is dropped if that is more than a grid step away (the inside of a
# hardened block).
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_outs $inst
  }
}
proc keep_out_at {x y} {
  foreach inst $::keep_outs {
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $::halo && $x <= [$box xMax] + $::halo &&
        $y >= [$box yMin] - $::halo && $y <= [$box yMax] + $::halo} {
      return $inst
    }
  }
  return ""
}
proc clear_point {x y limit} {
  set inst [keep_out_at $x $y]
  if {$inst eq ""} { return [list $x $y] }
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  set step [expr {$::halo + 500}]
  set sides [lsort -integer -index 0 [list \
    [list [expr {$x - [$box xMin] + $step}] [expr {[$box xMin] - $step}] $y] \
    [list [expr {[$box xMax] + $step - $x}] [expr {[$box xMax] + $step}] $y] \
    [list [expr {$y - [$box yMin] + $step}] $x [expr {[$box yMin] - $step}]] \
    [list [expr {[$box yMax] + $step - $y}] $x [expr {[$box yMax] + $step}]]]]
  foreach side $sides {
    lassign $side distance new_x new_y
    if {$distance <= $limit && $new_x > [$core xMin] && $new_x < [$core xMax] &&
        $new_y > [$core yMin] && $new_y < [$core yMax] && [keep_out_at $new_x $new_y] eq ""} {
      return [list $new_x $new_y]
    }
  }
  return ""
}

set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set group_points {}
proc place_group {x y} {
  set group [llength $::group_points]
  set tie_net [odb::dbNet_create $::block "spare_tie_$group"]
  set index 0
  foreach kind $::spare_kinds {
    set inst [odb::dbInst_create $::block [$::db findMaster ${kind}_ASAP7_75t_L] "spare_${group}_${index}_$kind"]
    incr index
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "TIELOx1" && $pin eq "L"} {
        $iterm connect $tie_net
      } elseif {$kind eq "SDFHx1" && $pin eq "CLK"} {
        $iterm connect $::clock_net
      } elseif {$kind eq "SDFHx1" && $pin eq "SE"} {
        $iterm connect $::scan_enable_net
      } elseif {[$iterm isInputSignal] && !($kind eq "SDFHx1" && $pin eq "SI")} {
        $iterm connect $tie_net
      }
    }
    # Repairs must keep the gates. The flop stays free, since a fixed
    # flop stops the clock tree builder.
    if {$kind ne "SDFHx1"} {
      $inst setDoNotTouch 1
    }
  }
  lappend ::group_points [list $x $y]
}

# The lattice's first and last rows lie on the core's edges, or its corners
# would be out of reach.
set edge [expr {round($::env(MACRO_HALO) * $dbu)}]
for {set row 0} {$row < $rows + $diamond} {incr row} {
  set offset [expr {$diamond && $row % 2 ? 0.0 : 0.5}]
  set y_step [expr {$diamond ? $row : $row + 0.5}]
  for {set column 0} {$column < $columns + ($offset == 0.0)} {incr column} {
    set x [expr {[$core xMin] + round(($column + $offset) * $core_width / $columns * $dbu)}]
    set x [expr {min(max($x, [$core xMin] + $edge), [$core xMax] - $edge)}]
    set y [expr {[$core yMin] + round($y_step * $core_height / $rows * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + $edge), [$core yMax] - $edge)}]
    set point [clear_point $x $y [expr {round($pitch * $dbu)}]]
    if {$point ne ""} {
      place_group {*}$point
    }
  }
}

# Points moved off the SRAMs' keep-outs open holes in the lattice. Every
# row point more than a pitch from a group gets a group of its own, in the
# order of the rows.
if {$diamond} {
  set reach [expr {round($pitch * $dbu)}]
  set sample [expr {round(2.0 * $dbu)}]
  set holes {}
  foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {(([$box yMin] - [$core yMin]) / [$box dy]) % 4} { continue }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $sample} {
      set inst [keep_out_at $x $y]
      if {$inst ne ""} {
        set macro [$inst getBBox]
        if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} { continue }
      }
      lappend holes [list $x $y]
    }
  }
  set added 0
  foreach point $holes {
    lassign $point x y
    set nearest Inf
    foreach group $::group_points {
      set distance [expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}]
      if {$distance < $nearest} { set nearest $distance }
      if {$nearest <= $reach} { break }
    }
    if {$nearest <= $reach} { continue }
    set point [clear_point $x $y $reach]
    if {$point ne ""} {
      place_group {*}$point
      incr added
    }
  }
  puts "spare groups added at holes of the lattice: $added"
}
set placed_groups [llength $group_points]
global_connect
puts [format "spare groups: %d on a %.1f um grid, %.1f um2 (%.2f%% of %.0f um2)" $placed_groups $pitch \
  [expr {$placed_groups * $group_area}] [expr {100.0 * $placed_groups * $group_area / $cell_area}] $cell_area]

# ---------------------------------------------------------------------------
# Scan flops by clock domain
# ---------------------------------------------------------------------------
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set port [clock_port $clock_net]
    dict set ::clock_ports [$clock_net getName] $port
    dict set domain_of [$inst getName] $port
    lappend flops $inst
  }
}

# A flop fed straight from a flop of another domain is a synchronizer's
# first stage.
set entries {}
foreach inst $flops {
  set domain [dict get $domain_of [$inst getName]]
  set sync_first false
  set source [source_inst [[$inst findITerm D] getNet]]
  if {$source ne ""} {
    set source [$source getName]
    if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain} {
      set sync_first true
    }
  }
  set box [$inst getBBox]
  lappend entries [format {{"name": "%s", "domain": "%s", "x": %.3f, "y": %.3f, "sync_first": %s}} \
    [string map {\\ \\\\ \" \\\"} [$inst getName]] $domain \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    $sync_first]
}
set flops_file $layout/5_stitch.flops.json
set out [open $flops_file w]
puts $out "\[[join $entries ",\n"]\]"
close $out

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set chains_file $layout/5_stitch.chains.txt
puts [exec python3 $::env(FLOW_DIR)/scan_chains.py $flops_file $chains_file]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  return $bterm
}

# Drop a scan output's tie-off, with the buffers that only carried it
proc release_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} { return }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} { return }
    set inst [$driver getInst]
    set inputs [input_terms $inst]
    set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
  }
}

set chain_file [open $chains_file]
set chains [dict create]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain ([0-9]+) (\S+)$} $line -> index domain]} {
    dict set chains $index {}
    continue
  }
  dict lappend chains $index $line
}
close $chain_file

dict for {index names} $chains {
  set previous [[port_net "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    [port_net "scan_in\[$index\]"] connect $previous
  }
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[incr unnamed]"]
      $output connect $previous
    }
  }
  set scan_out [port_net "scan_out\[$index\]"]
  release_port $scan_out
  $scan_out connect $previous
}

# ---------------------------------------------------------------------------
# Scan enable tree and repair
# ---------------------------------------------------------------------------
# The fanout limit is put on the scan enable port alone, because a limit
# on every net buffers the wide select nets of the operand crossbar. The
# functional mode holds scan_en by case analysis, which keeps repairs off
# its net, so that is lifted while the tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(SCAN_ENABLE_FANOUT) [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# recover the paths that the chains and the slew repair slowed
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Timing at SS
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report $layout/5_stitch.timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew input} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} { continue }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

set scan_enable_nets 0
set scan_enable_fanout 0
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    incr scan_enable_nets
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      incr loads
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend next [$output getNet] }
        }
      }
    }
    set scan_enable_fanout [expr {max($scan_enable_fanout, $loads)}]
  }
  set front $next
}
puts "scan enable tree: $scan_enable_nets nets, largest fanout $scan_enable_fanout"

save_stage 5_stitch
write_verilog $layout/5_stitch.v
