# ===========================================================================
# vrf_top.shift.sdc: top constraints in scan shift mode
# ===========================================================================

set constraints_dir [file dirname [info script]]
set sram_cells      {fakeram7_256x32}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Test modes hold the synchronized resets inactive
set_case_analysis 1 [get_ports scan_mode]

source $constraints_dir/margins.sdc
source $constraints_dir/vrf_top.ports.sdc
source $constraints_dir/vrf_top.crossings.sdc

# ---------------------------------------------------------------------------
# Resets driven by the tester
# ---------------------------------------------------------------------------

# Each raw reset still clears its synchronizer's two flops, so the tester
# drives it with the scan budget.
set_input_delay {*}$outside     -max 375 [get_ports rst_n]
set_input_delay {*}$outside     -min 0   [get_ports rst_n]
set_input_delay {*}$outside_reg -max 375 [get_ports reg_rst_n]
set_input_delay {*}$outside_reg -min 0   [get_ports reg_rst_n]
