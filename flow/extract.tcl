# ===========================================================================
# extract.tcl: wire extraction of a routed DEF
# ===========================================================================

source [file join [file dirname [info script]] read_views.tcl]
set_thread_count $::env(THREADS)
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so each takes the
# platform's per-cut value, which its RC file gives in kilohms.
set in [open $platform/setRC.tcl]
set rc_text [read $in]
close $in
set cuts 0
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "no via resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
