name,figure,value
vrf_slice,bench_loaded_throughput_cycles,4013
vrf_slice,bench_throughput_cycles,4007
vrf_slice,cell_area_um2,6857.53
vrf_slice,core_area_um2,23261.5
vrf_slice,die_area_um2,23931.7
vrf_slice,excepted_endpoints,0
vrf_slice,exceptions,2
vrf_slice,hold_slack_ns,0.005164
vrf_slice,period_ns,0.938
vrf_slice,power_mw,103.644
vrf_slice,setup_slack_ns,0.090185
vrf_slice,synth_cells,26132
vrf_slice,timed_endpoints,47930
vrf_slice,wire_length_um,635098
vrf_top,bench_loaded_throughput_cycles,4013
vrf_top,bench_throughput_cycles,4007
vrf_top,cell_area_um2,4131.78
vrf_top,core_area_um2,178272
vrf_top,die_area_um2,182515
vrf_top,excepted_endpoints,1200
vrf_top,exceptions,16
vrf_top,hold_slack_ns,0.008735
vrf_top,max_delays_ns,10.938
vrf_top,period_ns,0.938
vrf_top,power_mw,517.33
vrf_top,setup_slack_ns,0.01515
vrf_top,synth_cells,12305
vrf_top,timed_endpoints,21738
vrf_top,wire_length_um,628716
