# ===========================================================================
# placed_parasitics.tcl: estimated parasitics of a placed level
# ===========================================================================

set_thread_count $::env(FLAT_THREADS)
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
