# ===========================================================================
# synth.tcl: gatesyn synthesis of one level
# ===========================================================================

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    dict lappend option $key {*}$value
}
foreach key {top out sdc rtl libdir} {
    if {![dict exists $option $key]} { error "synth.tcl: $key= is missing" }
}
set top     [dict get $option top]
set out     [dict get $option out]
set libdir  [dict get $option libdir]
set threads [expr {[dict exists $option threads] ? [dict get $option threads] : 4}]
file mkdir $out

set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LVT first: it sets the units and gives the flops. SLVT is for late paths.
foreach flavour {LVT SLVT} {
    read_liberty [list \
        $libdir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $libdir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $libdir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $libdir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $libdir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
if {[dict exists $option macros]} {
    foreach macro [dict get $option macros] {
        read_liberty $libdir/$macro.lib
    }
}
if {[dict exists $option boxlib]} {
    foreach view [dict get $option boxlib] { read_liberty $view }
}

# Flops are plain rising-edge cells with a scan twin (DFFHQNx1 to x3 against
# SDFHx1 to x3), so that layout can swap them. DFFHQx4 has no twin. Only the
# reset synchronizers need DFFASRHQNx1, which has no twin either.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* SDF*_ASAP7_75t_*
    DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_SL
    DFF*_ASAP7_75t_SL
}

# A netlist for a metal-only change may use only the kinds of the spare
# cells, in LVT as they are placed, beside the plain flop that a spare scan
# flop stands for and the cells that the RTL instantiates. The mapper will
# not run without a buffer and both tie cells, so they are left free. The
# patch reads through a buffer and takes 0 from a spare tie cell.
if {[dict exists $option cells]} {
    set spare_kinds [lmap kind [dict get $option cells] { string cat $kind _ASAP7_75t_L }]
    set_dont_use {*_ASAP7_75t_*}
    unset_dont_use [concat $spare_kinds DFFHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L ICG*_ASAP7_75t_L \
        BUFx2_ASAP7_75t_L TIEHIx1_ASAP7_75t_L]
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set read_options [list -top $top]
if {[dict exists $option parameter]} {
    foreach parameter [dict get $option parameter] { lappend read_options -parameter $parameter }
}
if {[dict exists $option blackbox]} {
    foreach module [dict get $option blackbox] { lappend read_options -blackbox $module }
}
read_rtl {*}$read_options [dict get $option rtl]

# Registers keep their names and values, so that equivalence pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Aim at 88% of each period. The netlist then has about 110 ps in hand for
# what placement and routing lose, for about 0.1% more area on the slice.
set_layout_estimate -figures {aim 0.88}

read_sdc -read_dir /opt/signoff [dict get $option sdc]

# Port budgets count from the registers' mean clock arrival, so the tree is
# taken as ideal here and its skew is left to the uncertainty.
set_clock_latency 0 [all_clocks]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

if {[dict exists $option stages] && [dict get $option stages]} {
    synthesize -stages $out/stages
} else {
    synthesize
}

write_netlist $out/netlist.v
write_register_record $out/registers.tsv

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_results                          > $out/results.rpt
report_estimate -path_count 4           > $out/estimate.rpt
report_checks -path_count 20 -digits 1  > $out/paths.rpt
report_cell_usage                       > $out/cells.rpt

# Worst slack by the layout estimate, over the whole period: each path's
# slack plus the time that the aim keeps back on it
proc estimate_slack {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    regexp {the aim leaves ([0-9.]+) unused} $text -> kept
    set worst 1e30
    foreach line [split $text \n] {
        if {![regexp {^Path from .* slack (-?[0-9.]+)(?: \(and ([0-9.]+) of what the aim leaves\))?} $line -> slack aim_left]} {
            continue
        }
        set total [expr {$slack + ($aim_left ne "" ? $aim_left : $kept)}]
        set worst [expr {min($worst, $total)}]
    }
    return $worst
}

# Cells by threshold flavour and kind, for the SLVT share
set count [dict create cells 0 flops 0 macros 0 LVT 0 SLVT 0 RVT 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        dict incr count macros
        continue
    }
    dict incr count cells
    set area [expr {$area + [get_property $cell area]}]
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr count SLVT }
        *_ASAP7_75t_L  { dict incr count LVT }
        *_ASAP7_75t_R  { dict incr count RVT }
    }
    if {[string match {DFF*} $master] || [string match {SDF*} $master]} { dict incr count flops }
}
set cells [dict get $count cells]
set summary [open $out/summary.txt w]
puts $summary [format "%-18s %s" top $top]
if {[dict exists $option parameter]} {
    puts $summary [format "%-18s %s" parameters [dict get $option parameter]]
}
puts $summary [format "%-18s %d" cells $cells]
puts $summary [format "%-18s %d" flops [dict get $count flops]]
puts $summary [format "%-18s %d" macros [dict get $count macros]]
puts $summary [format "%-18s %.1f" area_um2 $area]
foreach flavour {LVT SLVT RVT} {
    set share [expr {$cells ? 100.0 * [dict get $count $flavour] / $cells : 0.0}]
    puts $summary [format "%-18s %d (%.1f%%)" $flavour [dict get $count $flavour] $share]
}
puts $summary [format "%-18s %.1f" slack_estimate_ps [estimate_slack $out/estimate.rpt]]
puts $summary [format "%-18s %.1f" slack_ideal_ps [worst_slack -max]]
puts $summary [format "%-18s %.1f" tns_ideal_ps [total_negative_slack -max]]
close $summary
