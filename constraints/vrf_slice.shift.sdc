# ===========================================================================
# vrf_slice.shift.sdc: slice constraints in scan shift mode
# ===========================================================================

set constraints_dir [file dirname [info script]]
set sram_cells      {fakeram_256x128}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/margins.sdc
source $constraints_dir/vrf_slice.ports.sdc
