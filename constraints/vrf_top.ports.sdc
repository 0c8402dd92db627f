# ===========================================================================
# vrf_top.ports.sdc: top port budgets, drivers and loads
# ===========================================================================

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------

set issue_inputs    [get_ports {issue_valid[*] issue_op[*]}]
set wb_inputs       [get_ports {wb_valid[*] wb_wave[*] wb_vgpr[*] wb_quarter[*] wb_data[*]}]
set vmem_inputs     [get_ports {vmem_valid vmem_store vmem_lane_en[*] vmem_addr[*] vmem_wdata[*]
                                vmem_slice[*] vmem_wave[*] vmem_vgpr[*] vmem_quarter[*]}]
set ready_outputs   [get_ports {issue_ready[*] vmem_ready}]
set done_output     [get_ports vmem_done]
set operand_outputs [get_ports {opnd_valid[*] opnd_tag[*] opnd0_data[*] opnd1_data[*] opnd2_data[*]}]
set rp_inputs       [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set rp_outputs      [get_ports {rp_ack rp_rdata[*]}]
set test_inputs     [get_ports {scan_en scan_mode}]

# Chains 0 to 34 shift on clk and chain 35 on reg_clk
set scan_inputs       [get_ports {scan_in[*]}]
set scan_outputs      [get_ports {scan_out[*]}]
set reg_scan_input    [get_ports {scan_in[35]}]
set reg_scan_output   [get_ports {scan_out[35]}]
set core_scan_inputs  [delete_from_list $scan_inputs $reg_scan_input]
set core_scan_outputs [delete_from_list $scan_outputs $reg_scan_output]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# Every input, clocks included, is driven as by an outside BUFx4. Views are
# written with port_drivers set to 0, as the clock's driver would otherwise
# be counted into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# An outside receiver 50 um away: 8.7 fF of wire and about 1 fF of pin
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set outside_reg [at_mean_arrival reg_clk]

# Core-clock budgets. vmem_done takes the 470 ps of the other
# vector-memory outputs, as the specification sets it.
set_input_delay  {*}$outside -max 375 $issue_inputs
set_input_delay  {*}$outside -max 420 $wb_inputs
set_input_delay  {*}$outside -max 470 $vmem_inputs
set_output_delay {*}$outside -max 470 $ready_outputs
set_output_delay {*}$outside -max 470 $done_output
set_output_delay {*}$outside -max 375 $operand_outputs

# Register port, on its own clock
set_input_delay  {*}$outside_reg -max 5000 $rp_inputs
set_output_delay {*}$outside_reg -max 5000 $rp_outputs

# Test ports take the operand budget, so that one tester timing serves both
# modes. scan_en and scan_mode are held by case analysis in every mode.
set_input_delay  {*}$outside     -max 375 [concat $core_scan_inputs $test_inputs]
set_output_delay {*}$outside     -max 375 $core_scan_outputs
set_input_delay  {*}$outside_reg -max 375 $reg_scan_input
set_output_delay {*}$outside_reg -max 375 $reg_scan_output

# Hold is checked from the mean clock arrival with no outside delay
set_input_delay  {*}$outside     -min 0 [concat $issue_inputs $wb_inputs $vmem_inputs $core_scan_inputs $test_inputs]
set_output_delay {*}$outside     -min 0 [concat $ready_outputs $done_output $operand_outputs $core_scan_outputs]
set_input_delay  {*}$outside_reg -min 0 [concat $rp_inputs $reg_scan_input]
set_output_delay {*}$outside_reg -min 0 [concat $rp_outputs $reg_scan_output]
