name,figure,value
pdet,bench_cycles,284409
pdet,bench_pixel_rate_pct,100.005
pdet,bench_row_stall_cycles,0
pdet,bench_stream_end_ns,284409
pdet,bench_stream_start_ns,27101
pdet,cell_area_um2,6873.62
pdet,core_area_um2,53739.8
pdet,die_area_um2,56036.2
pdet,excepted_endpoints,6437
pdet,exceptions,13
pdet,hold_slack_ns,0.007796
pdet,max_delays_ns,3
pdet,multicycles,1
pdet,period_ns,1
pdet,power_mw,90.2626
pdet,setup_slack_ns,0.056983
pdet,synth_cells,27450
pdet,timed_endpoints,44304
pdet,wire_length_um,857021
