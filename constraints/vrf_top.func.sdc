# ===========================================================================
# vrf_top.func.sdc: top constraints in functional mode
# ===========================================================================

set constraints_dir [file dirname [info script]]
set sram_cells      {fakeram7_256x32}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period 938   [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds the scan multiplexers and clock-gate test enables off
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes both resets through their synchronizers
set_case_analysis 0 [get_ports scan_mode]

source $constraints_dir/margins.sdc
source $constraints_dir/vrf_top.ports.sdc
source $constraints_dir/vrf_top.crossings.sdc
