# ===========================================================================
# vrf_top.layout.sdc: layout-only margins of the top for the A1 stepping,
# read after the sign-off SDC
# ===========================================================================

# The A1 stepping keeps the A0 top's cells and wires, and its slice takes
# 60.2 ps more setup at wb_valid than the A0 slice (the bank priority's
# spare gates, section 10 of the specification). The top's layout therefore
# times its wb_valid ports 60 ps later than their budget, so that the wires
# from them to the slices meet the A1 slice as well. Sign-off, the flat
# timing and the hand-off views read the sign-off SDC alone.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max [expr {420 + 60}] [get_ports {wb_valid[*]}]

# The A1 conflict flag's spare gates take their inputs from the LDS bank
# read and write terms, whose A0 loads are the vector-memory port's state
# registers and the crossbar's lane-read valids (specification, section
# 10.4). A spare gate up to 36 um away adds its wire to a term that an x1
# gate drives, and on the first layout with the slices' port registers at
# the top's mean one such load cost an A0 path into u_vmem.open_lanes_q
# 51 ps in the A1 top. The layout therefore gives these registers 60 ps
# more setup uncertainty than the sign-off SDC's 28 ps.
set flag_term_loads [get_cells {u_vmem.count_q* u_vmem.head_pointer_q* u_vmem.lds_hold_q*
  u_vmem.open_lanes_q* u_vmem.step_last_q* u_vmem.step_q* u_vmem.vmem_done_q* u_vmem.vmem_ready_q*
  u_vmem.wait_count_q* u_crossbar.lane_read_valid_q*}]
set_clock_uncertainty -setup [expr {28 + 60}] [get_pins -of_objects $flag_term_loads -filter "is_clock == 1"]
