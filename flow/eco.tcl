# ===========================================================================
# eco.tcl: setup and hold repair of the routed database
# ===========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/route_steps.tcl
load_built_stage 10_droute
set_thread_count $::env(ROUTE_THREADS)

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

# The extracted tree differs from the estimate that the earlier repairs
# used, so some ports and SRAM inputs miss hold again.
extract_wires $layout/11_eco.before.spef
report_corner_slacks

# ---------------------------------------------------------------------------
# Repair and reroute
# ---------------------------------------------------------------------------
global_route -start_incremental

# Setup first, since a hold buffer may sit on a path that misses setup
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Test-mode nets are held by case analysis, so no other repair sees their
# routed slews. One SE pin of the routed slice was at 0.34 ns (limit 0.32 ns)
# although the estimate at the tree stage was within the limit. The repair
# also buffers other nets, and at the top, with scan_mode freed as well, it
# strung six buffers onto the reset into the slices (-160.8 ps), so each
# level names here the ports that it frees.
if {[llength $::env(ECO_TEST_PORTS)] > 0} {
  foreach name $::env(ECO_TEST_PORTS) {
    unset_case_analysis [get_ports $name]
  }

  # Where the level asks for it, only the nets that reach SE pins are
  # repaired. The others met their limits on the routed estimate, and at the
  # top the repair of long wires cost an input path 33 ps here.
  set held {}
  if {$::env(ECO_REPAIR_NETS) eq "test"} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} { continue }
      set reaches_se 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
          set reaches_se 1
          break
        }
      }
      if {!$reaches_se} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    puts "nets held from the test-mode repair: [llength $held]"
  }
  repair_design -slew_margin 10
  foreach net $held {
    $net setDoNotTouch 0
  }
  read_constraints
  set_propagated_clock [all_clocks]
}

repair_hold
global_route -end_incremental

set violations_file $layout/11_eco.drc.rpt
detailed_route -output_drc $violations_file -verbose 1
report_route_faults $violations_file
puts "antenna violations: [check_antennas]"

save_stage 11_eco

# ---------------------------------------------------------------------------
# Timing after the repair
# ---------------------------------------------------------------------------
extract_wires $layout/11_eco.spef
report_corner_slacks
