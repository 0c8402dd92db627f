# ===========================================================================
# handoff.tcl: one corner's timing model or one mode's SDC
# ===========================================================================

# A driving cell on the clock port would be counted into every arc of the
# timing model, so a model is written without the SDC's port drivers.
set model [info exists ::env(VIEW_CORNER)]
if {$model} {
  set ::port_drivers 0
}

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_def $::env(HANDOFF_DEF)

# The kit has one set of RC rules, so every corner reads the same extraction
if {$model} {
  read_spef $::env(HANDOFF_SPEF)
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
  }
}

# Port budgets follow the routed tree, as at the final stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$model} {
  write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) \
    $::env(HANDOFF_OUT)
} else {
  write_sdc -no_timestamp $::env(HANDOFF_OUT)
}
