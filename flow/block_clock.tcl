# ===========================================================================
# block_clock.tcl: clock latency of a hardened level's port registers
# ===========================================================================

# A hardened level writes the clock latency of the registers at its ports,
# mean, lowest and highest, for each corner. The top balances its tree
# against it, since the timing view gives only the spread over all
# registers. At the top the slice's clock pin is driven by the top's tree,
# whose delay the top already counts up to the pin, so the latency is read
# from the clock port without the SDC's port drivers, as the timing views
# are written. With the driving cell counted, the figure was 23 ps too high
# at SS and 9 ps at FF against the slices' port registers in flat timing,
# and the top's tree left every slice's port registers early.
set ::port_drivers 0

source $::env(FLOW_DIR)/setup.tcl
load_built_stage 12_finish
set final $::env(FINAL_DIR)
set design $::env(DESIGN)
foreach corner {slow fast} {
  read_spef -corner $corner $final/$design.spef
}
read_constraints
set_propagated_clock [all_clocks]

set names [lmap port [get_ports -filter "direction == input"] {get_name $port}]
set inputs [lsearch -all -inline -not -regexp $names {^(clk|scan_en|scan_mode|scan_in\[.*)$}]
set names [lmap port [get_ports -filter "direction == output"] {get_name $port}]
set outputs [lsearch -all -inline -not -regexp $names {^scan_out\[.*$}]
set port_cells {}
foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
  dict set port_cells [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
  dict set port_cells [get_full_name [$pin instance]] 1
}

set out [open $layout/12_clock.clock w]
foreach corner {slow fast} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![dict exists $port_cells [get_full_name [$pin instance]]]} { continue }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no port register with a clock arrival at $corner"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set lowest [tcl::mathfunc::min {*}$arrivals]
  set highest [tcl::mathfunc::max {*}$arrivals]
  puts $out [format "%s %.1f %.1f %.1f %d" $corner $mean $lowest $highest [llength $arrivals]]
  puts [format "port registers at %s: %d, clock latency %.1f ps mean, %.1f to %.1f ps" $corner \
    [llength $arrivals] $mean $lowest $highest]
}
close $out
file copy -force $layout/12_clock.clock $final/$design.clock
