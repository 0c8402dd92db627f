# ===========================================================================
# grid_slice.tcl: slice supply grid, rails to M6 pins
# ===========================================================================

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------

# M5 straps every 2.7 um: at 5.4 um the rails between straps dropped 0.71%
# under the root clock buffers at 48% utilization, against the slice's 0.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# The SRAM supply stripes are horizontal M4, so M5 straps cross them and
# carry them to the M6 straps of the core grid.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
