# ===========================================================================
# place.tcl: timing-driven global placement
# ===========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_scan

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Density blockages only steer global placement. They are removed here,
# because the taps under them would count as misplaced from now on.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_gplace
