name,figure,value
vrf_slice,bench_loaded_throughput_cycles,4013
vrf_slice,bench_throughput_cycles,4007
vrf_slice,cell_area_um2,6834.54
vrf_slice,core_area_um2,23261.5
vrf_slice,die_area_um2,23931.7
vrf_slice,excepted_endpoints,0
vrf_slice,exceptions,2
vrf_slice,hold_slack_ns,0.005275
vrf_slice,period_ns,0.938
vrf_slice,power_mw,103.514
vrf_slice,setup_slack_ns,0.0796
vrf_slice,synth_cells,26132
vrf_slice,timed_endpoints,47930
vrf_slice,wire_length_um,635974
vrf_slice_a1,bench_loaded_throughput_cycles,4013
vrf_slice_a1,bench_throughput_cycles,4007
vrf_slice_a1,cell_area_um2,6834.54
vrf_slice_a1,core_area_um2,23261.5
vrf_slice_a1,die_area_um2,23931.7
vrf_slice_a1,excepted_endpoints,0
vrf_slice_a1,exceptions,2
vrf_slice_a1,hold_slack_ns,0.005116
vrf_slice_a1,period_ns,0.938
vrf_slice_a1,power_mw,103.509
vrf_slice_a1,setup_slack_ns,0.044691
vrf_slice_a1,synth_cells,30493
vrf_slice_a1,timed_endpoints,47932
vrf_slice_a1,wire_length_um,636694
vrf_top,bench_loaded_throughput_cycles,4013
vrf_top,bench_throughput_cycles,4007
vrf_top,cell_area_um2,4033.11
vrf_top,core_area_um2,178272
vrf_top,die_area_um2,182515
vrf_top,excepted_endpoints,1200
vrf_top,exceptions,16
vrf_top,hold_slack_ns,0.010044
vrf_top,max_delays_ns,10.938
vrf_top,period_ns,0.938
vrf_top,power_mw,516.256
vrf_top,setup_slack_ns,0.008213
vrf_top,synth_cells,12242
vrf_top,timed_endpoints,21738
vrf_top,wire_length_um,630826
vrf_top_a1,bench_loaded_throughput_cycles,4013
vrf_top_a1,bench_throughput_cycles,4007
vrf_top_a1,cell_area_um2,4033.11
vrf_top_a1,core_area_um2,178272
vrf_top_a1,die_area_um2,182515
vrf_top_a1,excepted_endpoints,1204
vrf_top_a1,exceptions,16
vrf_top_a1,hold_slack_ns,0.009411
vrf_top_a1,max_delays_ns,10.938
vrf_top_a1,period_ns,0.938
vrf_top_a1,power_mw,516.245
vrf_top_a1,setup_slack_ns,0.009158
vrf_top_a1,synth_cells,23651
vrf_top_a1,timed_endpoints,21740
vrf_top_a1,wire_length_um,633222
