# ===========================================================================
# views.tcl: abstract and one corner's timing view
# ===========================================================================

# A driving cell on the clock port would be counted into every arc of the
# timing model, so the view is written without the SDC's port drivers.
set ::port_drivers 0

source $::env(FLOW_DIR)/setup.tcl
load_built_stage 12_finish
set final $::env(FINAL_DIR)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)

extract_wires $layout/13_view_$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

# The stage stamp comes first, so that the views are never older than it.
write_timing_model -library_name ${design}_$corner -cell_name $design $layout/13_view_$corner.lib
file copy -force $layout/13_view_$corner.lib $final/${design}_$corner.lib
