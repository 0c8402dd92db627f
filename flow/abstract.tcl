# ===========================================================================
# abstract.tcl: slice LEF and slow Liberty view for the top
# ===========================================================================

# A driving cell on the clock port would be counted into every arc of the
# timing model, so the view is written without the SDC's port drivers.
set ::port_drivers 0

source $::env(FLOW_DIR)/setup.tcl
load_stage 5_stitch

estimate_parasitics -placement

# The stage stamp comes first, so that the views are never older than it.
write_abstract_lef -bloat_occupied_layers $layout/7_abstract.lef
write_abstract_lef -bloat_occupied_layers $layout/$::env(DESIGN).lef
write_timing_model -library_name $::env(DESIGN)_ss -cell_name $::env(DESIGN) $layout/$::env(DESIGN)_ss.lib
