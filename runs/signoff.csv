name,figure,value
vrf_slice,bench_loaded_throughput_cycles,4013
vrf_slice,bench_throughput_cycles,4007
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
vrf_top,bench_loaded_throughput_cycles,4013
vrf_top,bench_throughput_cycles,4007
vrf_top,cell_area_um2,4621.64
vrf_top,core_area_um2,178272
vrf_top,die_area_um2,182515
vrf_top,excepted_endpoints,1200
vrf_top,exceptions,16
vrf_top,hold_slack_ns,0.007954
vrf_top,max_delays_ns,10.938
vrf_top,period_ns,0.938
vrf_top,power_mw,520.083
vrf_top,setup_slack_ns,0.034463
vrf_top,synth_cells,12270
vrf_top,timed_endpoints,21912
vrf_top,wire_length_um,640099
