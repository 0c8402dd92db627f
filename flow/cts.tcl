# ===========================================================================
# cts.tcl: clock tree, macro clock pins and timing repair
# ===========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_trace.tcl
load_stage 5_stitch
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_clock_wires

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every switching port gets a buffer of its own, so that the outside load and
# driver meet one known cell. The clock port is left to the tree.
buffer_ports -inputs -outputs

# A test-mode input is held by case analysis in every mode, which keeps the
# port buffers and repairs off its net. The hold is lifted while its net is
# repaired, and the constraints are read again after the tree.
#
# Repair alone left scan_en nets of 64 loads spread over 110 um by 85 um,
# whose routed slew at the far clock-gate SE pins was 0.39 ns against 0.32,
# whatever slew margin it was given. Each net of a test-mode tree whose
# loads spread wider than a bin is therefore split first: the loads of each
# bin get a buffer at their centre, and repair then sizes the new tree.
proc tree_nets {net} {
  set nets {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_repeater [[$iterm getInst] getMaster]]} { continue }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} { lappend next [$output getNet] }
        }
      }
    }
    set front $next
  }
  return $nets
}

set bin [expr {round(30.0 * $dbu)}]
set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set split_count 0
foreach name $::env(TEST_MODE_PORTS) {
  foreach net [tree_nets [[$block findBTerm $name] getNet]] {
    set bins [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lassign [[$iterm getInst] getLocation] x y
      dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $iterm
    }
    if {[dict size $bins] < 2} { continue }
    dict for {key loads} $bins {
      if {[llength $loads] < 2} { continue }
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block $split_master test_split_$split_count]
      $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block test_split_net_$split_count]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      incr split_count
    }
  }
}
puts "test-mode nets: $split_count branch buffers"

if {[llength $::env(TEST_MODE_PORTS)] > 0} {
  foreach name $::env(TEST_MODE_PORTS) {
    unset_case_analysis [get_ports $name]
  }
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
}
detailed_placement

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own, clocked far
# from the registers. Their clock pins are taken off before the tree and
# joined to the register tree after it. Hardened blocks stay on the tree,
# which balances their own clock latency against the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ne $::env(MACRO_CLOCK_PIN)} { continue }
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# ---------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------------------

# Each SRAM gets a buffer of its own at its clock pin, so that its large pin
# stays off the tree's nets. The buffer is fed from the net above the
# nearest leaf buffer's driver, which clocks the SRAM one buffer ahead of
# the registers. Its inputs need 50 ps of hold, and the earlier clock gives
# it at the cost of setup slack that the address and data paths have.
proc drives_registers {inst} {
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# Only the buffers between the clock port and the first clock gates qualify,
# or an SRAM would be gated with some registers' enable.
set leaves {}
set front [list [[$block findBTerm $::env(SPARE_CLOCK)] getNet]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] getName] ne $::env(CTS_BUFFER)} { continue }
      if {[drives_registers $inst]} {
        lappend leaves $inst
      }
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  set front $next
}
puts "leaf buffers: [llength $leaves]"

set index 0
foreach pair $macro_clocks {
  lassign $pair iterm old_net
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set input_net ""
  foreach input [$best getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set input_net [$input getNet]
    }
  }
  set driver [$input_net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::env(CTS_BUFFER)} {
    set input_net [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUFFER)] \
    macro_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block macro_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  puts [format "%s/%s on %s by %s, %.1f um from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$input_net getName] [$buffer getName] [expr {$best_distance / double($dbu)}] [$best getName]]
  incr index
}
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Clock arrival at the hardened blocks
# ---------------------------------------------------------------------------

# The registers at a slice's ports sit the slice's own latency below its
# clock pin, and must arrive within 30 ps of the top's mean. The tree
# builder sees only the pin. Where the middle of the port registers' range
# lies more than 8 ps before its aim, tree buffers are put in front of the
# slice clock pin one at a time, each kept only if it brings the middle
# closer. The aim, CLOCK_AIM ps from the top's estimated mean, allows for
# the routed tree, which brings the top's mean further forward than the
# slices' clock pins. The slice's latency comes from its final extraction,
# read from its clock pin as the top's tree drives it.
if {$::env(BLOCK_CLOCK) ne ""} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_clock_wires
  estimate_parasitics -placement

  set in [open $::env(BLOCK_CLOCK)]
  set block_latency ""
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "slow"} { lassign $line corner block_latency block_lowest block_highest }
  }
  close $in
  if {$block_latency eq ""} {
    error "no slow-corner latency in $::env(BLOCK_CLOCK)"
  }

  proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
  }

  # middle of the port registers' range from the top's mean, for the pin's arrival
  proc middle {arrival} {
    return [expr {$arrival + ($::block_lowest + $::block_highest) / 2.0 - $::top_mean - $::middle_aim}]
  }

  set top_mean [mean_clock_arrival clk slow]
  set middle_aim $::env(CLOCK_AIM)
  set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} { continue }
    set name [$inst getName]
    set pin [get_pins $name/$::env(SPARE_CLOCK)]
    set iterm [$inst findITerm $::env(SPARE_CLOCK)]
    lassign [$iterm getAvgXY] found x y
    set worst [middle [rise_arrival $pin]]
    set start $worst
    set added 0
    while {$worst < -8.0 && $added < 4} {
      set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_delay_$added]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block ${name}_clock_delay_net_$added]
      $delayed setSigType CLOCK
      set feed [$iterm getNet]
      [$buffer findITerm A] connect $feed
      $iterm disconnect
      [$buffer findITerm Y] connect $delayed
      $iterm connect $delayed
      estimate_parasitics -placement
      set next [middle [rise_arrival $pin]]
      if {abs($next) >= abs($worst)} {
        $iterm disconnect
        $iterm connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed
        estimate_parasitics -placement
        break
      }
      set worst $next
      incr added
    }
    puts [format "%s: port registers' middle %+.1f ps from its aim, the top's mean %.1f ps %+.0f ps, %+.1f ps after %d clock buffers" \
      $name $start $top_mean $middle_aim $worst $added]
  }
  detailed_placement
  global_connect
}

# ---------------------------------------------------------------------------
# Scan chains by leaf clock net
# ---------------------------------------------------------------------------

# A shift hop between flops on different leaves of the tree misses hold by
# the skew between them, and each such hop takes a hold buffer. Inside each
# chain the flops are therefore regrouped by leaf net, in the order in which
# the chain first reaches each leaf, and each group is walked nearest flop
# first. The first and last flop of a chain stay.

set hops_before 0
set hops_after 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName]]} { continue }
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set inst [next_flop $net]
    if {$inst eq ""} { break }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $chain] < 3} { continue }

  set order {}
  set groups [dict create]
  foreach inst [lrange $chain 1 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $groups $leaf]} { lappend order $leaf }
    dict lappend groups $leaf $inst
  }
  set new_chain [list [lindex $chain 0]]
  foreach leaf $order {
    set left [dict get $groups $leaf]
    while {[llength $left] > 0} {
      lassign [[lindex $new_chain end] getLocation] x y
      set best 0
      set best_distance -1
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lappend new_chain [lindex $left $best]
      set left [lreplace $left $best $best]
    }
  }
  lappend new_chain [lindex $chain end]

  set previous_leaf ""
  foreach inst $chain {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} { incr hops_before }
    set previous_leaf $leaf
  }
  set previous_leaf ""
  set previous [[lindex $new_chain 0] findITerm QN]
  foreach inst [lrange $new_chain 1 end] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [$previous getNet]
    set previous [$inst findITerm QN]
  }
  foreach inst $new_chain {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} { incr hops_after }
    set previous_leaf $leaf
  }
}
puts "scan hops between leaf nets: $hops_before before, $hops_after after"

# ---------------------------------------------------------------------------
# Budgets from the built tree, then repair
# ---------------------------------------------------------------------------
# The budgets' reference register is picked on the estimated wires of the
# placed tree, so the constraints are read once those are in place.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_clock_wires
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The chains' new order and the moves around the tree leave some nets too
# long for their drivers. The mended top had 92 slew misses here, up to 1 ns
# on scan hops and port registers, which no later stage repairs. A level
# without misses is left as it was.
set slew_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "slew and capacitance misses after the tree: $slew_misses"
if {$slew_misses > 0} {
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  estimate_parasitics -placement
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

repair_hold

# ---------------------------------------------------------------------------
# Timing at SS and FF
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report $layout/8_cts.timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew input} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew input} -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_skew -digits 1
report_corner_slacks
report_tns -digits 1
report_design_area

save_stage 8_cts
