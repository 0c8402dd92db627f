# ===========================================================================
# vrf_slice.ports.sdc: slice port budgets, drivers and loads
# ===========================================================================

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------

set issue_inputs    [get_ports {issue_op[*]}]
set accept_input    [get_ports issue_accept]
set wb_inputs       [get_ports {wb_valid wb_wave[*] wb_vgpr[*] wb_quarter[*] wb_data[*]}]
set top_inputs      [get_ports {rst_n ld_valid ld_wave[*] ld_vgpr[*] ld_quarter[*] ld_data[*] ldsd_valid ldsd_data[*]}]
set scan_inputs     [get_ports {scan_en scan_in[*]}]
set operand_outputs [get_ports {opnd_valid opnd_tag[*] opnd0_data[*] opnd1_data[*] opnd2_data[*]}]
set request_outputs [get_ports {ldsd_req_valid ldsd_req_addr[*]}]
set flag_outputs    [get_ports {issue_stall ld_ready replay_event}]
set scan_outputs    [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# Views of the hardened slice are written with port_drivers set to 0, because
# a driving cell on the clock port would be counted into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# North-edge outputs see about 100 um of the top's wire and a buffer input.
# Operand outputs see about 10 um and the top's port buffer.
set_load 18 [concat $request_outputs $flag_outputs $scan_outputs]
set_load 3  $operand_outputs

# ---------------------------------------------------------------------------
# Budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Issue and write-back inputs come straight from the top's north-edge ports,
# 95 um above the slice's pins. The top's port buffer and that wire take
# about 60 ps at the slow corner, on top of the block budgets.
#   issue_op      375 + 60           = 435, taken as 440
#   wb_*          420 + 60           = 480
#   issue_accept  375 + 30 + 30 + 60 = 495, taken as 500
# issue_accept also carries the top's AND with its ready register (30 ps)
# and the short wire from the issue_valid port to that gate (30 ps).
set_input_delay {*}$outside -max 440 $issue_inputs
set_input_delay {*}$outside -max 500 $accept_input
set_input_delay {*}$outside -max 480 $wb_inputs

# Load returns, LDS-direct values and the slice reset are launched by top
# registers near the middle of the LDS row, up to 300 um away.
#   clock to output 60 + repeated wire 150 + placement margin 40 = 250
set_input_delay {*}$outside -max 250 $top_inputs

# Scan inputs reach the slice from the top's scan ports, up to 500 um away.
#   top scan budget 375 + repeated wire 225 = 600
set_input_delay {*}$outside -max 600 $scan_inputs

# Operand outputs drive the top's south-edge ports right below the pins.
#   opnd*  375 + port buffer and wire 25 = 400
set_output_delay {*}$outside -max 400 $operand_outputs

# LDS-direct requests are captured by the top's request registers, up to
# 300 um away, with no logic in front of them.
#   repeated wire 150 + setup 20, taken with margin as 550
set_output_delay {*}$outside -max 550 $request_outputs

# The flags are slice register outputs read by top logic: issue_stall by the
# ready register 95 um above, ld_ready by the load-return control 300 um
# away, replay_event by a counter of the register port up to 600 um away.
#   repeated wire 300 + counter enable 150 + setup 20 = 470, taken as 650
# The slice keeps 260 ps for clock to output and its output buffer.
set_output_delay {*}$outside -max 650 $flag_outputs

# Scan outputs go to the top's scan ports in the same way as scan inputs.
set_output_delay {*}$outside -max 600 $scan_outputs

# Hold is checked from the mean clock arrival with no outside delay
# Every input from the top passes the top's port buffer or a top register
# and the wire to the slice's edge, 30 ps at FF at the least, so the slice
# takes that as its hold budget and the top holds it.
set_input_delay  {*}$outside -min 30 [concat $issue_inputs $accept_input $wb_inputs $top_inputs]
set_input_delay  {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -min 0 [concat $operand_outputs $request_outputs $flag_outputs $scan_outputs]
