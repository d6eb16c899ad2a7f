name,figure,value
dpe_slice,bench_cycles,16189
dpe_slice,bench_line_drain_cycles,3
dpe_slice,bench_merged_hit_cycles,10
dpe_slice,bench_page_decode_cycles,64
dpe_slice,cell_area_um2,3919
dpe_slice,core_area_um2,10757.1
dpe_slice,die_area_um2,10987.5
dpe_slice,excepted_endpoints,0
dpe_slice,exceptions,2
dpe_slice,hold_slack_ns,0.004129
dpe_slice,period_ns,1.176
dpe_slice,power_mw,53.5962
dpe_slice,setup_slack_ns,0.012374
dpe_slice,synth_cells,29899
dpe_slice,timed_endpoints,16219
dpe_slice,wire_length_um,258109
dpe_top,bench_cycles,16189
dpe_top,bench_line_drain_cycles,3
dpe_top,bench_merged_hit_cycles,10
dpe_top,bench_page_decode_cycles,64
dpe_top,cell_area_um2,9916.7
dpe_top,core_area_um2,74034.7
dpe_top,die_area_um2,74632.3
dpe_top,excepted_endpoints,8
dpe_top,exceptions,6
dpe_top,hold_slack_ns,0.007773
dpe_top,max_delays_ns,1.176
dpe_top,period_ns,1.176
dpe_top,power_mw,242.266
dpe_top,setup_slack_ns,0.015817
dpe_top,synth_cells,41328
dpe_top,timed_endpoints,56864
dpe_top,wire_length_um,839864
