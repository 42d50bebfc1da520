name,figure,value
pdet-base,bench_cycles,284409
pdet-base,bench_pixel_rate_pct,100.005
pdet-base,bench_row_stall_cycles,0
pdet-base,bench_stream_end_ns,284409
pdet-base,bench_stream_start_ns,27101
pdet-base,cell_area_um2,6317.06
pdet-base,core_area_um2,53739.8
pdet-base,die_area_um2,56036.2
pdet-base,excepted_endpoints,6437
pdet-base,exceptions,13
pdet-base,hold_slack_ns,0.013052
pdet-base,max_delays_ns,3
pdet-base,multicycles,1
pdet-base,period_ns,1
pdet-base,power_mw,89.3364
pdet-base,setup_slack_ns,0.03973
pdet-base,synth_cells,27465
pdet-base,timed_endpoints,44340
pdet-base,wire_length_um,850887
pdet-eco,bench_cycles,284409
pdet-eco,bench_pixel_rate_pct,100.005
pdet-eco,bench_row_stall_cycles,0
pdet-eco,bench_stream_end_ns,284409
pdet-eco,bench_stream_start_ns,27101
pdet-eco,cell_area_um2,6317.28
pdet-eco,core_area_um2,53739.8
pdet-eco,die_area_um2,56036.2
pdet-eco,eco_cells_added_moved,16
pdet-eco,excepted_endpoints,6437
pdet-eco,exceptions,13
pdet-eco,hold_slack_ns,0.013053
pdet-eco,max_delays_ns,3
pdet-eco,multicycles,1
pdet-eco,period_ns,1
pdet-eco,power_mw,89.3343
pdet-eco,setup_slack_ns,0.040274
pdet-eco,synth_cells,27435
pdet-eco,timed_endpoints,44340
pdet-eco,wire_length_um,851705
pdet-metal,bench_cycles,284409
pdet-metal,bench_pixel_rate_pct,100.005
pdet-metal,bench_row_stall_cycles,0
pdet-metal,bench_stream_end_ns,284409
pdet-metal,bench_stream_start_ns,27101
pdet-metal,cell_area_um2,6317.06
pdet-metal,core_area_um2,53739.8
pdet-metal,die_area_um2,56036.2
pdet-metal,excepted_endpoints,6437
pdet-metal,exceptions,13
pdet-metal,hold_slack_ns,0.013052
pdet-metal,max_delays_ns,3
pdet-metal,metal_cells_added,0
pdet-metal,metal_cells_moved,0
pdet-metal,metal_cells_removed,0
pdet-metal,metal_cells_resized,0
pdet-metal,multicycles,1
pdet-metal,period_ns,1
pdet-metal,power_mw,89.334
pdet-metal,setup_slack_ns,0.039801
pdet-metal,synth_cells,27435
pdet-metal,timed_endpoints,44340
pdet-metal,wire_length_um,851487
pdet6-base,bench_cycles,277753
pdet6-base,bench_pixel_rate_pct,100.005
pdet6-base,bench_row_stall_cycles,0
pdet6-base,bench_stream_end_ns,277753
pdet6-base,bench_stream_start_ns,20445
pdet6-base,cell_area_um2,5679.01
pdet6-base,core_area_um2,46918.7
pdet6-base,die_area_um2,48920.2
pdet6-base,excepted_endpoints,5411
pdet6-base,exceptions,13
pdet6-base,hold_slack_ns,0.012801
pdet6-base,max_delays_ns,3
pdet6-base,multicycles,1
pdet6-base,period_ns,1
pdet6-base,power_mw,76.4285
pdet6-base,setup_slack_ns,0.043486
pdet6-base,synth_cells,25309
pdet6-base,timed_endpoints,41036
pdet6-base,wire_length_um,700891
pdet6-eco,bench_cycles,277753
pdet6-eco,bench_pixel_rate_pct,100.005
pdet6-eco,bench_row_stall_cycles,0
pdet6-eco,bench_stream_end_ns,277753
pdet6-eco,bench_stream_start_ns,20445
pdet6-eco,cell_area_um2,5679.14
pdet6-eco,core_area_um2,46918.7
pdet6-eco,die_area_um2,48920.2
pdet6-eco,eco_cells_added_moved,10
pdet6-eco,excepted_endpoints,5411
pdet6-eco,exceptions,13
pdet6-eco,hold_slack_ns,0.013063
pdet6-eco,max_delays_ns,3
pdet6-eco,multicycles,1
pdet6-eco,period_ns,1
pdet6-eco,power_mw,76.4274
pdet6-eco,setup_slack_ns,0.042571
pdet6-eco,synth_cells,25137
pdet6-eco,timed_endpoints,41036
pdet6-eco,wire_length_um,701087
pdet_1100,bench_cycles,284409
pdet_1100,bench_pixel_rate_pct,100.005
pdet_1100,bench_row_stall_cycles,0
pdet_1100,bench_stream_end_ns,258812
pdet_1100,bench_stream_start_ns,24661
pdet_1100,cell_area_um2,6324.21
pdet_1100,core_area_um2,53739.8
pdet_1100,die_area_um2,56036.2
pdet_1100,excepted_endpoints,6437
pdet_1100,exceptions,13
pdet_1100,hold_slack_ns,0.012987
pdet_1100,max_delays_ns,2.727
pdet_1100,multicycles,1
pdet_1100,period_ns,0.909
pdet_1100,power_mw,97.5306
pdet_1100,setup_slack_ns,0.039269
pdet_1100,synth_cells,27484
pdet_1100,timed_endpoints,44342
pdet_1100,wire_length_um,857567
