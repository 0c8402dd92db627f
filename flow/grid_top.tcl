# ===========================================================================
# grid_top.tcl: top supply grid, M8 and M9 straps over the slices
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

# M7 is left to signals. The M6 to M8 stacks use a wider cut pitch, because
# pdngen's default via arrays break the kit's V6 and V7 spacing above M6.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------

# The slices bring their supply out as M6 straps, reached from M8 over them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells vrf_slice \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid slices -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid slices -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M8} -cut_pitch 0.08
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# LDS SRAMs
# ---------------------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
