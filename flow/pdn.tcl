# ===========================================================================
# pdn.tcl: well taps and power grid
# ===========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 1_floorplan

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
# The end caps are the tap cell too, so every row cut short by a macro
# channel still holds a tap at each end.
set tap TAPCELL_ASAP7_75t_R
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
source $::env(PDN_TCL)
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
