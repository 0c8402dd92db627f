# ===========================================================================
# vrf_slice.func.sdc: slice constraints in functional mode
# ===========================================================================

set constraints_dir [file dirname [info script]]
set sram_cells      {fakeram_256x128}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk -period 938 [get_ports clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds the scan multiplexers and clock-gate test enables off
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/margins.sdc
source $constraints_dir/vrf_slice.ports.sdc
