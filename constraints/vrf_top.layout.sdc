# ===========================================================================
# vrf_top.layout.sdc: layout-only budget of the top, after the sign-off SDC
# ===========================================================================

# The A1 stepping keeps the A0 top's cells and wires, and its slice takes
# 60.2 ps more setup at wb_valid than the A0 slice (the bank priority's
# spare gates, section 10 of the specification). The top's layout therefore
# times its wb_valid ports 60 ps later than their budget, so that the wires
# from them to the slices meet the A1 slice as well. Sign-off, the flat
# timing and the hand-off views read the sign-off SDC alone.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max [expr {420 + 60}] [get_ports {wb_valid[*]}]
