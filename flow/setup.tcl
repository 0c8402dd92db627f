# ===========================================================================
# setup.tcl: libraries, constraints and stage databases
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set layout   $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

proc read_physical {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Every query in the SDC must find something: an empty match silently drops
# the constraint, so it is counted here and the stage stops on it.
set ::sdc_misses {}
set ::sdc_reading 0
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sdc_QUERY {*}$args]
    if {$::sdc_reading && [llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::sdc_misses "QUERY $args"
    }
    return $found
  }]
}

proc read_constraints {} {
  set ::sdc_reading 1
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set ::sdc_reading 0
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  if {[llength $::sdc_misses] > 0} {
    foreach miss $::sdc_misses {
      puts "SDC query matches nothing: $miss"
    }
    error "[llength $::sdc_misses] SDC queries match nothing"
  }
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# ---------------------------------------------------------------------------
# Stage databases
# ---------------------------------------------------------------------------
proc load_stage {stage} {
  read_db $::layout/$stage.odb
  read_constraints
  set_layers
}

proc save_stage {stage} {
  write_db $::layout/$stage.odb
  write_def $::layout/$stage.def
}
