# ===========================================================================
# margins.sdc: uncertainty and on-chip variation for every level
# ===========================================================================

# ---------------------------------------------------------------------------
# Uncertainty
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the standard-cell
# derate to cover the slow and fast corners.
foreach sram $sram_cells {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}
