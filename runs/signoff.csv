name,figure,value
vrf_slice,bench_throughput_cycles,4009
vrf_slice,cell_area_um2,7221.85
vrf_slice,core_area_um2,24211
vrf_slice,die_area_um2,24892.8
vrf_slice,excepted_endpoints,0
vrf_slice,exceptions,2
vrf_slice,hold_slack_ns,0.008346
vrf_slice,period_ns,0.938
vrf_slice,power_mw,103.804
vrf_slice,setup_slack_ns,0.082364
vrf_slice,synth_cells,26132
vrf_slice,timed_endpoints,47896
vrf_slice,wire_length_um,666602
