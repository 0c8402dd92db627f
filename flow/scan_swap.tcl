# ===========================================================================
# scan_swap.tcl: plain flops replaced by muxed scan flops
# ===========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# The kit's scan flop has QN only, like DFFHQN, so the swap keeps the logic
# and the chains invert. Flops with an asynchronous reset have no scan twin
# and stay off the chains (reset synchronizers).
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $name -> drive flavor]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict incr kept $name
    }
    continue
  }
  # the scan flop has more pins, so it is made anew under the same name
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavor"] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped"
dict for {name count} $kept {
  puts "flops left without scan: $count $name"
}
if {[dict exists $kept DFFHQx4_ASAP7_75t_R] || [dict exists $kept DFFHQx4_ASAP7_75t_L]} {
  error "the netlist holds DFFHQx4, which has no scan twin"
}

save_stage 3_scan
