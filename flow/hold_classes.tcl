# ===========================================================================
# hold_classes.tcl: hold buffers by the endpoint they serve
# ===========================================================================

set_thread_count $::env(THREADS)
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
set macro_master $::env(MACRO_MASTER)
set block_master [expr {[info exists ::env(BLOCK_MASTER)] ? $::env(BLOCK_MASTER) : ""}]

# ---------------------------------------------------------------------------
# One corner, routed database
# ---------------------------------------------------------------------------

# FF unless a corner's libraries are named
foreach lib [expr {[info exists ::env(HOLD_LIB_FILES)] ? $::env(HOLD_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $lib
}
source $::env(FLOW_DIR)/read_views.tcl
source $::env(FLOW_DIR)/scan_trace.tcl
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "no cells in $::env(HOLD_DEF)"
}

if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
  set parasitics "extracted ($::env(HOLD_SPEF))"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The port budgets count from the registers' mean clock arrival, which the
# constraints find only on a built, propagated tree.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "parasitics: $parasitics"

# Both delays are timed first, because a later update frees the paths found.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Latency from the block's clock pin to its port registers
set block_latency 0.0
if {[info exists ::env(BLOCK_CLOCK)] && $::env(BLOCK_CLOCK) ne ""} {
  set in [open $::env(BLOCK_CLOCK)]
  set block_latency ""
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq [expr {$corner eq "SS" ? "slow" : "fast"}]} { set block_latency [lindex $line 1] }
  }
  close $in
  if {$block_latency eq ""} {
    error "no latency for $corner in $::env(BLOCK_CLOCK)"
  }
}

# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------

# The repair names its hold buffers holdN, whatever cell it picks.
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match $::env(HOLD_CELLS) [$master getName]]} {
    if {![is_repeater $master]} {
      error "[$inst getName] ([$master getName]) is taken for a hold buffer but is no buffer"
    }
    lappend hold_buffers $inst
  }
}
if {[llength $hold_buffers] == 0} {
  error "no hold buffers in $::env(HOLD_DEF)"
}

# Step that added each buffer: the first stage database that holds its name
set stage_of [dict create]
set stages {}
if {[info exists ::env(HOLD_STAGE_DEFS)]} {
  foreach entry $::env(HOLD_STAGE_DEFS) {
    lassign [split $entry =] stage def
    lappend stages $stage
    set in [open $def]
    while {[gets $in line] >= 0 && ![string match "COMPONENTS *" $line]} {}
    while {[gets $in line] >= 0 && ![string match "END COMPONENTS*" $line]} {
      if {[regexp {^\s*- (hold[0-9]+) } $line -> name] && ![dict exists $stage_of $name]} {
        dict set stage_of $name $stage
      }
    }
    close $in
  }
}

# ---------------------------------------------------------------------------
# Endpoints behind each buffer
# ---------------------------------------------------------------------------

# Loads of a net through buffers and inverters
set endpoints_of_net [dict create]
proc net_endpoints {net} {
  set key [$net getName]
  if {[dict exists $::endpoints_of_net $key]} {
    return [dict get $::endpoints_of_net $key]
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[net_endpoints [$output getNet]]
        }
      }
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set found [lsort -unique $found]
  dict set ::endpoints_of_net $key $found
  return $found
}

proc find_pin_or_port {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::find_port $name]
  }
  return [expr {$pin eq "NULL" ? "" : $pin}]
}

set served [dict create]
set pins {}
foreach inst $hold_buffers {
  set names {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach name [net_endpoints [$output getNet]] {
        set pin [find_pin_or_port $name]
        if {$pin ne ""} {
          lappend names [get_full_name $pin]
          lappend pins $pin
        }
      }
    }
  }
  dict set served [$inst getName] $names
}

# Every scan input and every SRAM and block input is timed too, for the
# skew of the hops and pins that need no buffer.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set macro [expr {[$master getName] in [list $macro_master $block_master]}]
  if {!$macro && ![$master isSequential]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} { continue }
    if {$macro || [[$iterm getMTerm] getName] eq "SI"} {
      set pin [find_pin_or_port "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} { lappend pins $pin }
    }
  }
}
set pins [lsort -unique $pins]

# ---------------------------------------------------------------------------
# Worst hold path into each endpoint
# ---------------------------------------------------------------------------

# Paths are read out before any pin is asked for its arrival, as that may
# free them.
set path_facts [dict create]
proc read_paths {ends} {
  foreach end $ends {
    set buffer_delay 0.0
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [regexp {^hold[0-9]+/} [get_full_name $pin]] &&
          [$pin instance] eq [$previous instance]} {
        set buffer_delay [expr {$buffer_delay + $arrival - $previous_arrival}]
      }
      set previous $pin
      set previous_arrival $arrival
    }
    dict set ::path_facts [get_full_name [$end pin]] [list [$end pin] [get_property $end startpoint] \
      [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end margin]] \
      [sta::time_sta_ui [$end data_required_time]] [sta::time_sta_ui [$end target_clk_delay]] $buffer_delay]
  }
}
read_paths [find_timing_paths -path_delay min -to $pins -group_path_count [expr {[llength $pins] + 1}] \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[dict size $path_facts] == 0} {
  error "no hold path into any of [llength $pins] endpoints: the constraints time none of them"
}

# A buffer in front of logic serves the endpoint of the worst hold path
# through it.
foreach inst $hold_buffers {
  set name [$inst getName]
  set timed 0
  foreach endpoint [dict get $served $name] {
    if {[dict exists $path_facts $endpoint]} { set timed 1 }
  }
  if {$timed} { continue }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [sta::find_pin "$name/[[$iterm getMTerm] getName]"] }
  }
  set ends [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1]
  read_paths $ends
  if {[llength $ends]} {
    dict set served $name [lmap end $ends { get_full_name [$end pin] }]
  }
}

# ---------------------------------------------------------------------------
# Class of each endpoint
# ---------------------------------------------------------------------------
proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} { return $pin }
  }
  error "no clock pin on [get_full_name $inst]"
}

proc kind_of {pin} {
  if {[$pin is_top_level_port]} { return port }
  set cell [get_property [$pin instance] ref_name]
  return [expr {$cell eq $::macro_master ? "sram" : $cell eq $::block_master ? "block" : "register"}]
}

proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Skew is taken between the clock pins' arrivals midway between early and
# late, and from a port at its own arrival. The required delay is that of
# the check, from the launching clock's early arrival.
set endpoint_facts [dict create]
dict for {end_name facts} $path_facts {
  lassign $facts end_pin start_pin slack hold required capture buffer_delay

  set start_kind [kind_of $start_pin]
  if {$start_kind eq "port"} {
    set launch [get_property $start_pin arrival_min_rise]
    set launch_early $launch
    set start_name [get_full_name $start_pin]
  } else {
    set launch_pin [clock_pin [$start_pin instance]]
    set launch [mid_arrival $launch_pin]
    set launch_early [get_property $launch_pin arrival_min_rise]
    set start_name [get_full_name [$start_pin instance]]
  }

  set end_kind [kind_of $end_pin]
  set same_leaf 0
  if {$end_kind ne "port"} {
    set capture_pin [clock_pin [$end_pin instance]]
    set capture [mid_arrival $capture_pin]
    if {$start_kind ne "port" && [$launch_pin net] eq [$capture_pin net]} { set same_leaf 1 }
  }
  if {$end_kind eq "block"} {
    set capture [expr {$capture + $block_latency}]
  }

  set port_name [get_property [$end_pin port] name]
  if {$end_kind eq "sram"} {
    set class sram_input
  } elseif {$end_kind eq "block"} {
    set class block_from_$start_kind
  } elseif {$end_kind eq "port"} {
    set class output_from_$start_kind
  } elseif {$port_name eq "SI"} {
    set class [expr {$start_kind eq "register" ? "scan_hop" : "scan_from_$start_kind"}]
  } else {
    set class "${port_name}_from_$start_kind"
  }
  dict set endpoint_facts $end_name [list $class $slack $buffer_delay [expr {$capture - $launch}] $hold \
    [expr {$required - $launch_early}] $start_name $same_leaf]
}

# ---------------------------------------------------------------------------
# Class of each buffer
# ---------------------------------------------------------------------------

# A buffer that serves several endpoints goes to the one with the least
# hold slack, which is the one that needed it.
set unclassified {}
set mixed 0
set buffers_of [dict create]
set buffers_at [dict create]
set tightest [dict create]
foreach inst $hold_buffers {
  set name [$inst getName]
  set best ""
  set classes {}
  foreach endpoint [dict get $served $name] {
    if {![dict exists $endpoint_facts $endpoint]} { continue }
    dict incr buffers_at $endpoint
    set facts [dict get $endpoint_facts $endpoint]
    lappend classes [lindex $facts 0]
    if {$best eq "" || [lindex $facts 1] < [lindex $best 1]} {
      set best $facts
      set best_key $endpoint
    }
  }
  if {$best eq ""} {
    lappend unclassified "$name -> [join [dict get $served $name] {, }]"
    continue
  }
  if {[llength [lsort -unique $classes]] > 1} { incr mixed }
  dict lappend buffers_of [lindex $best 0] $name
  dict set tightest $name $best_key
}
set endpoints_in [dict create]
dict for {key facts} $endpoint_facts {
  dict lappend endpoints_in [lindex $facts 0] $key
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
proc median {values} {
  if {[llength $values] == 0} { return "-" }
  set sorted [lsort -real $values]
  return [format %.1f [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

# A buffer is needed where its endpoint would miss the flow's hold margin
# without the hold buffers on its worst path.
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.0}]
proc need_of {key} {
  lassign [dict get $::endpoint_facts $key] -> slack delay
  return [expr {$::margin - ($slack - $delay)}]
}

set stage_columns [expr {[llength $stages] ? [concat $stages none] : {}}]
puts ""
puts "hold buffers of $::env(DESIGN) at $corner: [llength $hold_buffers]"
puts [format "%-22s %7s %6s %9s %6s %6s %8s %8s %6s %6s%s" class buffers needed endpoints skew hold required \
  buffered slack bare [join [lmap stage $stage_columns { format " %6s" $stage }] ""]]
foreach class [lsort [dict keys $buffers_of]] {
  set names [dict get $buffers_of $class]
  foreach column {skews holds requireds delays slacks bares} { set $column {} }
  set needed 0
  foreach key [dict get $endpoints_in $class] {
    if {![dict exists $buffers_at $key]} { continue }
    lassign [dict get $endpoint_facts $key] -> slack delay skew hold required
    lappend skews $skew
    lappend holds $hold
    lappend requireds $required
    lappend delays $delay
    lappend slacks $slack
    lappend bares [expr {$slack - $delay}]
  }
  foreach name $names {
    if {[need_of [dict get $tightest $name]] > 0.0} { incr needed }
  }
  set by_stage ""
  foreach stage $stage_columns {
    set count 0
    foreach name $names {
      if {([dict exists $stage_of $name] ? [dict get $stage_of $name] : "none") eq $stage} { incr count }
    }
    append by_stage [format " %6d" $count]
  }
  puts [format "%-22s %7d %6d %9d %6s %6s %8s %8s %6s %6s%s" $class [llength $names] $needed [llength $delays] \
    [median $skews] [median $holds] [median $requireds] [median $delays] [median $slacks] [median $bares] $by_stage]
}
puts "buffers that serve endpoints of several classes: $mixed, each counted in its tightest"
puts "needed: buffers whose endpoint misses the $margin ps margin without its hold buffers"
puts "medians over the buffered endpoints, in ps: skew = capture - launch clock, hold = library hold,"
puts "  required = delay that the check asks from the launching clock's early arrival, buffered = hold"
puts "  buffer delay on the worst path, slack = hold slack, bare = slack without that delay"

# ---------------------------------------------------------------------------
# Delay needed
# ---------------------------------------------------------------------------

# Needed buffers by the delay that their endpoint lacks without them, which
# is the clock move that would make them unneeded
set need_bins {0 10 20 40 80 1e9}
puts ""
puts "needed buffers by the delay their endpoint lacks at $corner (ps)"
puts [format "  %-20s%s %8s %8s" class [join [lmap low [lrange $need_bins 0 end-1] high [lrange $need_bins 1 end] {
  format " %8s" [expr {$high > 1e8 ? ">= $low" : "$low-$high"}] }] ""] hold setup]
foreach class [lsort [dict keys $endpoints_in]] {
  set counts [lrepeat [expr {[llength $need_bins] - 1}] 0]
  foreach name [expr {[dict exists $buffers_of $class] ? [dict get $buffers_of $class] : {}}] {
    set need [need_of [dict get $tightest $name]]
    for {set bin 0} {$bin < [llength $counts]} {incr bin} {
      if {$need > [lindex $need_bins $bin] && $need <= [lindex $need_bins [expr {$bin + 1}]]} {
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
      }
    }
  }
  set hold_slacks {}
  set setup_slacks {}
  foreach key [dict get $endpoints_in $class] {
    lappend hold_slacks [lindex [dict get $endpoint_facts $key] 1]
    set slack [get_property [find_pin_or_port $key] slack_max]
    if {$slack ne "" && $slack < 1e6} { lappend setup_slacks $slack }
  }
  set worst_setup [expr {[llength $setup_slacks] ? [format %.1f [tcl::mathfunc::min {*}$setup_slacks]] : "-"}]
  puts [format "  %-20s%s %8.1f %8s" $class [join [lmap count $counts { format " %8d" $count }] ""] \
    [tcl::mathfunc::min {*}$hold_slacks] $worst_setup]
}
puts "  hold, setup: worst slacks at $corner over every timed endpoint of the class"

# ---------------------------------------------------------------------------
# Clock arrival of registers, SRAMs and blocks
# ---------------------------------------------------------------------------
proc spread {label values} {
  if {[llength $values] == 0} { return }
  set sorted [lsort -real $values]
  puts [format "  %-26s %6d  lowest %6.1f  mean %6.1f  highest %6.1f" $label [llength $values] \
    [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}
set main_clock [get_property [lindex [all_clocks] 0] name]
set register_arrivals {}
set sram_arrivals {}
set block_arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] && $name ni [list $macro_master $block_master]} { continue }
  set pin [clock_pin [sta::find_instance [$inst getName]]]
  if {[get_property $pin arrival_max_rise] eq ""} { continue }
  if {$name eq $macro_master} {
    lappend sram_arrivals [mid_arrival $pin]
  } elseif {$name eq $block_master} {
    lappend block_arrivals [expr {[mid_arrival $pin] + $block_latency}]
  } elseif {[clock_port [[$inst findITerm [get_property [$pin port] name]] getNet]] eq $main_clock} {
    lappend register_arrivals [mid_arrival $pin]
  }
}
puts ""
puts "clock arrival at $corner, midway between early and late (ps)"
spread "registers on $main_clock" $register_arrivals
spread "SRAM clock pins" $sram_arrivals
spread "block port registers" $block_arrivals

# ---------------------------------------------------------------------------
# Skew of the classes that a clock plan can move
# ---------------------------------------------------------------------------
set bins {-1e9 -20 -10 -2 2 10 20 40 1e9}
proc bin_label {index} {
  set low [lindex $::bins $index]
  set high [lindex $::bins [expr {$index + 1}]]
  return [expr {$low < -1e8 ? "< $high" : $high > 1e8 ? ">= $low" : "$low to $high"}]
}
foreach class [lsort [dict keys $endpoints_in]] {
  if {![regexp {^(scan_hop|sram_input|block_from_register|block_from_port)$} $class]} { continue }
  set counts [dict create]
  foreach key [dict get $endpoints_in $class] {
    set skew [lindex [dict get $endpoint_facts $key] 3]
    for {set bin 0} {$skew >= [lindex $bins [expr {$bin + 1}]]} {incr bin} {}
    dict incr counts "$bin endpoints"
    if {$skew > 0.0} { dict incr counts later }
    if {[dict exists $buffers_at $key]} {
      dict incr counts "$bin buffered"
      dict incr counts "$bin buffers" [dict get $buffers_at $key]
      if {[need_of $key] > 0.0} { dict incr counts "$bin needed" [dict get $buffers_at $key] }
    }
  }
  puts ""
  puts "$class: capture - launch clock at $corner,\
    [expr {[dict exists $counts later] ? [dict get $counts later] : 0}] of\
    [llength [dict get $endpoints_in $class]] endpoints captured later than launched"
  puts [format "  %-14s %9s %9s %9s %9s" "skew (ps)" endpoints buffered buffers needed]
  for {set bin 0} {$bin < [llength $bins] - 1} {incr bin} {
    set row {}
    foreach column {endpoints buffered buffers needed} {
      lappend row [expr {[dict exists $counts "$bin $column"] ? [dict get $counts "$bin $column"] : 0}]
    }
    puts [format "  %-14s %9d %9d %9d %9d" [bin_label $bin] {*}$row]
  }
}

# Shift hops within one leaf net of the tree and across leaf nets. A hop
# whose positive skew covers its need would need no buffer if turned round.
set rows [dict create]
set covered 0
foreach key [expr {[dict exists $endpoints_in scan_hop] ? [dict get $endpoints_in scan_hop] : {}}] {
  lassign [dict get $endpoint_facts $key] -> slack delay skew hold required start same_leaf
  set row [expr {$same_leaf ? "same leaf" : "across leaves"}]
  dict incr rows "$row hops"
  if {$skew > 0.0} { dict incr rows "$row later" }
  if {[dict exists $buffers_at $key]} {
    dict incr rows "$row buffers" [dict get $buffers_at $key]
    dict lappend rows "$row required" $required
    if {[need_of $key] > 0.0} {
      dict incr rows "$row needed" [dict get $buffers_at $key]
      if {[need_of $key] <= $skew} { incr covered [dict get $buffers_at $key] }
    }
  }
}
if {[dict size $rows]} {
  puts ""
  puts "scan_hop by leaf net of the two clock pins at $corner"
  puts [format "  %-14s %9s %9s %9s %9s %9s" "" hops later buffers needed required]
  foreach row {"same leaf" "across leaves"} {
    set values {}
    foreach column {hops later buffers needed} {
      lappend values [expr {[dict exists $rows "$row $column"] ? [dict get $rows "$row $column"] : 0}]
    }
    puts [format "  %-14s %9d %9d %9d %9d %9s" $row {*}$values \
      [median [expr {[dict exists $rows "$row required"] ? [dict get $rows "$row required"] : {}}]]]
  }
  puts "  needed buffers on hops captured later by at least their need: $covered"
}

# ---------------------------------------------------------------------------
# Ports behind the port classes
# ---------------------------------------------------------------------------
foreach class [lsort [dict keys $buffers_of]] {
  if {![string match *_from_port $class]} { continue }
  set by_port [dict create]
  foreach name [dict get $buffers_of $class] {
    set port [lindex [dict get $endpoint_facts [dict get $tightest $name]] 6]
    dict incr by_port [regsub {\[[0-9]+\]$} $port {}]
  }
  puts ""
  puts "$class: buffers by launching port"
  foreach entry [lsort -integer -decreasing -index 1 [lmap {port count} $by_port { list $port $count }]] {
    puts [format "  %-20s %6d" {*}$entry]
  }
}

# ---------------------------------------------------------------------------
# Failures
# ---------------------------------------------------------------------------
if {[llength $unclassified] > 0} {
  foreach line [lrange $unclassified 0 9] {
    puts "unclassified: $line"
  }
  error "[llength $unclassified] hold buffers serve no timed endpoint"
}
