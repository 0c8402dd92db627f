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

# The slices take M6 for their own straps, so the top grid skips M6 and M7
# and joins M5 to M8 by stacked vias. Those stacks and the M8 to M9 vias use
# a wider cut pitch, because pdngen's default via arrays break the kit's
# spacing above M6. The M9 straps are the pins that the bumps feed.
# M8 straps in pairs that lie over the slices' own M6 straps of each net
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vrf_slice"} {
    set slice $inst
    break
  }
}
foreach net {VDD VSS} {
  set ys {}
  foreach mpin [[[$slice getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  set ys [lsort -real $ys]
  dict set strap_y $net [expr {[lindex $ys 0] + [lindex [$slice getOrigin] 1] / double($dbu)}]
  set slice_pitch [expr {[lindex $ys 1] - [lindex $ys 0]}]
}
set m8_width 1.6
set m8_pitch [expr {4 * $slice_pitch}]
set vss_y [dict get $strap_y VSS]
if {$vss_y < [dict get $strap_y VDD]} {
  set vss_y [expr {$vss_y + $slice_pitch}]
}
set m8_spacing [expr {$vss_y + $slice_pitch - [dict get $strap_y VDD] - $m8_width}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m8_offset [expr {fmod([dict get $strap_y VDD] - $m8_width / 2 - $core_y, $m8_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------

# The slices bring their supply out as M6 straps, joined to the M8 straps
# that run over them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells vrf_slice
add_pdn_connect -grid slices -layers {M6 M8} -cut_pitch 0.08

# ---------------------------------------------------------------------------
# LDS SRAMs
# ---------------------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.08
