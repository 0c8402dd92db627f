# ===========================================================================
# finish.tcl: filler cells, final database and timing
# ===========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_built_stage 11_eco
set final $::env(FINAL_DIR)
set design $::env(DESIGN)
file mkdir $final

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------------------
# Final files
# ---------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
save_stage 12_finish
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/$design.pwr.v
write_abstract_lef -bloat_occupied_layers $final/$design.lef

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
