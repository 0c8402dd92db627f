# ===========================================================================
# stitch.tcl: scan chains, scan enable tree and design repair
# ===========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_trace.tcl
load_stage 4_gplace
set block [ord::get_db_block]
set dbu [$block getDefUnits]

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
