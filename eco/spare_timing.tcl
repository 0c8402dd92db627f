# ===========================================================================
# spare_timing.tcl: setup estimate of a spare-cell change
# ===========================================================================

foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ESTIMATE_NETLIST)
link_design $::env(ESTIMATE_TOP)
read_sdc $::env(ESTIMATE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ESTIMATE_SPEF)

set report [open $::env(ESTIMATE_REPORT) w]

# ---------------------------------------------------------------------------
# Whole level
# ---------------------------------------------------------------------------

set worst [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
puts $report [format "worst setup slack %.1f ps at %s" [get_property $worst slack] \
  [get_full_name [get_property $worst endpoint]]]
puts $report [format "setup TNS %.1f ps" [total_negative_slack -max]]

# ---------------------------------------------------------------------------
# Endpoint groups
# ---------------------------------------------------------------------------

foreach {label pattern} $::env(ESTIMATE_GROUPS) {
  set path [lindex [find_timing_paths -to [get_pins $pattern] -path_delay max -group_path_count 1] 0]
  puts $report [format "setup to %s: slack %.1f ps from %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ---------------------------------------------------------------------------
# Paths through the named pins
# ---------------------------------------------------------------------------

# Hold is reported from registers only, because the ports hold no minimum
# input delay in these constraints.
set registers [all_registers -clock_pins]
foreach pin $::env(ESTIMATE_THROUGH) {
  foreach {check options} [list setup {-path_delay max} hold [list -path_delay min -from $registers]] {
    set paths [find_timing_paths -through [get_pins $pin] {*}$options -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $report "$check through $pin: no path"
      continue
    }
    set path [lindex $paths 0]
    puts $report [format "%s through %s: slack %.1f ps to %s" $check $pin [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $report

foreach pin $::env(ESTIMATE_THROUGH) {
  report_checks -through [get_pins $pin] -path_delay max -fields {fanout cap slew} -digits 1
}
