# ===========================================================================
# patch_synth.tcl: gatesyn synthesis of one ECO patch from spare kinds
# ===========================================================================

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "patch_synth.tcl: expected key=value, got '$word'"
    }
    dict set option $key $value
}
foreach key {in out top libdir cells} {
    if {![dict exists $option $key]} { error "patch_synth.tcl: $key= is missing" }
}
set libdir [dict get $option libdir]
set_thread_count 1

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Spare cells are LVT. The mapper needs a buffer and the tie cells, which the
# patch then reads through or rejects.
read_liberty [list \
    $libdir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $libdir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set_dont_use {*_ASAP7_75t_*}
unset_dont_use [concat [lmap kind [dict get $option cells] { string cat $kind _ASAP7_75t_L }] \
    BUFx2_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L]

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
read_rtl -top [dict get $option top] [dict get $option in]

# With a period the patch is built for depth, without one for area
if {[dict exists $option period]} {
    synthesize -effort high -period [dict get $option period]
} else {
    synthesize -effort high -goal area
}
write_netlist [dict get $option out]
