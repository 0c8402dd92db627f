# ===========================================================================
# place.tcl: timing-driven global placement
# ===========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_scan

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_gplace
