# ===========================================================================
# finish.tcl: filler cells, final database and timing
# ===========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/route_steps.tcl
load_built_stage 11_eco
set final $::env(FINAL_DIR)
set design $::env(DESIGN)
file mkdir $final

# ---------------------------------------------------------------------------
# Fill and final files
# ---------------------------------------------------------------------------
finish_layout $final $design

# ---------------------------------------------------------------------------
# Timing at SS and FF on extracted wires
# ---------------------------------------------------------------------------
extract_wires $final/$design.spef
set report $layout/12_finish.timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew input} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew input} -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_corner_slacks
report_tns -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
