name,figure,value
vrf_slice,bench_throughput_cycles,4009
vrf_slice,cell_area_um2,7073.33
vrf_slice,core_area_um2,23261.5
vrf_slice,die_area_um2,23931.7
vrf_slice,excepted_endpoints,0
vrf_slice,exceptions,2
vrf_slice,hold_slack_ns,0.01034
vrf_slice,period_ns,0.938
vrf_slice,power_mw,102.93
vrf_slice,setup_slack_ns,0.073483
vrf_slice,synth_cells,26132
vrf_slice,timed_endpoints,47930
vrf_slice,wire_length_um,643372
