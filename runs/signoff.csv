name,figure,value
rotary_attention,bench_frame_cycles,5301
rotary_attention,bench_idle_end_ns,169214
rotary_attention,bench_idle_start_ns,168276
rotary_attention,bench_load_end_ns,123935
rotary_attention,bench_load_start_ns,84160
rotary_attention,bench_mac_lanes,8
rotary_attention,cell_area_um2,15041.7
rotary_attention,core_area_um2,81755.3
rotary_attention,die_area_um2,84275.3
rotary_attention,excepted_endpoints,8
rotary_attention,exceptions,8
rotary_attention,frame_cycles_at_16_lanes,2650.5
rotary_attention,hold_slack_ns,0.006882
rotary_attention,max_delays_ns,2.814
rotary_attention,period_ns,0.938
rotary_attention,power_mw,175.365
rotary_attention,setup_slack_ns,0.015909
rotary_attention,synth_cells,93354
rotary_attention,timed_endpoints,69022
rotary_attention,wire_length_um,1.00293e+06
