# ===========================================================================
# groute.tcl: global route, repair on routed estimates, antennas
# ===========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_built_stage 8_cts

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set congestion $layout/9_groute.congestion.rpt
file delete $congestion
global_route -verbose -congestion_report_file $congestion -allow_congestion

# ---------------------------------------------------------------------------
# Repair on the routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing

# The port budgets' reference register was picked when the stage was
# loaded, before the tree had wires. It is picked again on the routed
# estimate, where it lies at the mean arrival as in sign-off. The register
# picked first lay 90 ps late at FF in one run, and hold repair then padded
# thousands of output paths that met.
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
global_route -end_incremental

# The route is kept with overflow, for the report and the detailed router,
# and the overflow left is counted here.
set overflow 0
if {[file exists $congestion]} {
  set in [open $congestion]
  while {[gets $in line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} { incr overflow $tracks }
  }
  close $in
}
puts "global route overflow: $overflow tracks"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
set antennas [check_antennas -report_file $layout/9_groute.antenna.rpt]
puts "antenna violations on the global routes: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# ---------------------------------------------------------------------------
# Timing at SS and FF
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
set report $layout/9_groute.timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew input} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew input} -digits 1 >> $report
report_corner_slacks
report_tns -digits 1
report_design_area

write_guides $layout/9_groute.guide
save_stage 9_groute
