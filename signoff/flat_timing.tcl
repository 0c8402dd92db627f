# ===========================================================================
# flat_timing.tcl: both levels timed flat at one corner
# ===========================================================================

set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set port_skew_limit 30.0
set_thread_count $::env(FLAT_THREADS)

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design vrf_top

# The budgets count from the mean clock arrival only once a tree is built
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)

# The slices' SRAMs take the doubled derate of a typical-only view too
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set out [open $report w]
puts $out "corner $corner, clock tree [expr {$::clock_tree_built ? "propagated" : "ideal (no tree yet)"}]"
close $out
report_parasitic_annotation >> $report

# ---------------------------------------------------------------------------
# Port budgets against the top's own registers
# ---------------------------------------------------------------------------

# The top's port budgets count from the mean clock arrival at the top's own
# registers (specification, section 2.3), as the top's sign-off times them
# with the slices as hardened blocks. Read flat, the SDC's helper takes the
# mean of every register, the slices' among them, and picks its reference
# register before the parasitics are read. The port budgets are therefore
# set again here, once the parasitics are in, with the reference register
# picked among the top's registers alone, nearest their mean. The worst
# slacks against the helper's reference of all registers are reported too,
# for information.
set flat_info {}
proc top_reference {clock} {
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} {
    error "no clock arrival at the registers of $clock"
  }
  set off {}
  dict for {scene pins} $found {
    set sum 0.0
    set count 0
    dict for {pin time} $pins {
      if {[string match u_slice* [get_full_name $pin]]} { continue }
      set sum [expr {$sum + $time}]
      incr count
    }
    if {$count == 0} {
      error "no top register on $clock"
    }
    set mean [expr {$sum / $count}]
    dict for {pin time} $pins {
      if {[string match u_slice* [get_full_name $pin]]} { continue }
      dict lappend off $pin [expr {abs($time - $mean)}]
    }
    lappend ::flat_info [format "flat %s reference info %s: mean of %d top registers %.1f ps, of all %d registers %.1f ps" \
      $::corner $clock $count $mean [dict size $pins] [::clock_arrival::mean $pins]]
  }
  set ranked [lmap {pin gaps} $off { list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin }]
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  lappend ::flat_info [format "flat %s reference info %s: budgets from %s" $::corner $clock [get_full_name $pin]]
  return [list -clock $clock -reference_pin $pin]
}

if {$::clock_tree_built} {
  foreach delay {max min} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 1]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
      error "no worst $delay slack in: $text"
    }
    lappend flat_info [format "flat %s %s info worst slack %7.1f ps with the budgets from the mean of all registers" \
      $corner [expr {$delay eq "max" ? "setup" : "hold "}] $slack]
  }
  set ports_sdc $::env(FLAT_PORTS_SDC)
  set in [open $ports_sdc]
  set text [read $in]
  close $in
  set helper {^[ \t]*source[ \t]+/opt/signoff/sdc\.tcl[ \t]*$}
  if {[regsub -all -line $helper $text "" text] != 1} {
    error "$ports_sdc does not source the budget helper once"
  }
  if {[regsub -all {\[at_mean_arrival } $text {[top_reference } text] < 1} {
    error "$ports_sdc sets no budget from at_mean_arrival"
  }
  uplevel #0 $text
}
set out [open $report a]
foreach line $flat_info {
  puts $out $line
}
close $out

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -fields {slew cap input} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap input} -digits 1 >> $report

set verdicts {}
foreach {check delay} {setup max hold min} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 1]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "no worst $check slack in: $text"
  }
  with_output_to_variable text [list report_tns -$delay -digits 1]
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> tns]} {
    error "no $check TNS in: $text"
  }
  # setup is signed off at SS alone, hold at SS and FF
  set judged [expr {$check eq "hold" || $corner eq "ss"}]
  set verdict [expr {!$judged ? "info" : ($slack >= 0 ? "pass" : "FAIL")}]
  lappend verdicts [format "flat %s %-5s %-4s worst slack %7.1f ps, TNS %s ps" $corner $check $verdict $slack $tns]
}

# ---------------------------------------------------------------------------
# Clock arrival at the slices' port registers
# ---------------------------------------------------------------------------

# Midway between the early and late arrival of the rising clk edge
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

if {!$::clock_tree_built} {
  lappend verdicts "flat $corner ports FAIL no clock tree in these views, so the port registers' arrival is not measured"
} else {
  set top_sum 0.0
  set top_count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice* $name]} { continue }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} { continue }
    set top_sum [expr {$top_sum + $arrival}]
    incr top_count
  }
  set top_mean [expr {$top_sum / $top_count}]
  set registers [all_registers -rise_clock clk -edge_triggered -clock_pins]
  foreach slice $slices {
    set inputs [get_pins $slice/* -filter "direction == input"]
    set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs {get_full_name $pin}] {/(clk|scan_en|scan_in\[.*)$}]
    set outputs [get_pins $slice/* -filter "direction == output"]
    set outputs [lsearch -all -inline -not -regexp [lmap pin $outputs {get_full_name $pin}] {/scan_out\[.*$}]
    set port_cells {}
    foreach pin [get_fanout -from [get_pins $inputs] -endpoints_only] {
      dict set port_cells [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [get_pins $outputs] -startpoints_only] {
      dict set port_cells [get_full_name [$pin instance]] 1
    }
    set worst 0.0
    set count 0
    set lowest ""
    set highest ""
    foreach pin $registers {
      if {![dict exists $port_cells [get_full_name [$pin instance]]]} { continue }
      set arrival [clock_arrival $pin]
      if {$arrival eq ""} { continue }
      incr count
      set worst [expr {max($worst, abs($arrival - $top_mean))}]
      set lowest [expr {$lowest eq "" ? $arrival : min($lowest, $arrival)}]
      set highest [expr {$highest eq "" ? $arrival : max($highest, $arrival)}]
    }
    set verdict [expr {$count > 0 && $worst <= $port_skew_limit ? "pass" : "FAIL"}]
    lappend verdicts [format "flat %s ports %-4s %s: %d port registers at %.1f to %.1f ps, top mean %.1f ps, worst %.1f ps off (limit %.0f)" \
      $corner $verdict $slice $count $lowest $highest $top_mean $worst $port_skew_limit]
  }
}

# ---------------------------------------------------------------------------
# Ready outputs after rst_n
# ---------------------------------------------------------------------------

# issue_ready and vmem_ready fall with rst_n, through the clear pin of the
# core reset synchronizer. The timer passes no clear arc unless told, so
# the delay is read here, after the checks above, with those arcs on. The
# chip sees both low from the third clk edge after rst_n falls when the
# delay is at most two periods less the ports' output budget.
set ready_limit [expr {2 * 938.0 - 470.0}]
set sta_preset_clear_arcs_enabled 1
set ready_worst ""
set ready_port ""
foreach port [get_ports {issue_ready[*] vmem_ready}] {
  with_output_to_variable text [list report_checks -unconstrained -path_delay max \
    -from [get_ports rst_n] -to $port -digits 1]
  if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
    error "no path from rst_n to [get_full_name $port]: $text"
  }
  if {$ready_worst eq "" || $arrival > $ready_worst} {
    set ready_worst $arrival
    set ready_port [get_full_name $port]
  }
}
set verdict [expr {$corner ne "ss" ? "info" : ($ready_worst <= $ready_limit ? "pass" : "FAIL")}]
lappend verdicts [format "flat %s ready %-4s rst_n to %s %.1f ps (limit %.0f)" \
  $corner $verdict $ready_port $ready_worst $ready_limit]

set out [open $report a]
foreach line $verdicts {
  puts $line
  puts $out $line
}
close $out
