name,figure,value
ntd_tile,cell_area_um2,3396.97
ntd_tile,core_area_um2,4829.48
ntd_tile,die_area_um2,4936.2
ntd_tile,excepted_endpoints,0
ntd_tile,exceptions,1
ntd_tile,hold_slack_ns,0.007648
ntd_tile,period_ns,0.709
ntd_tile,power_mw,12.1303
ntd_tile,setup_slack_ns,0.01765
ntd_tile,synth_cells,16982
ntd_tile,timed_endpoints,18650
ntd_tile,wire_length_um,113109
ntd_top,bench_latency_cycles,120
ntd_top,bench_texel_interval_cycles,8
ntd_top,cell_area_um2,9769.05
ntd_top,core_area_um2,117340
ntd_top,die_area_um2,120868
ntd_top,excepted_endpoints,52
ntd_top,exceptions,4
ntd_top,hold_slack_ns,0.006375
ntd_top,max_delays_ns,0.709
ntd_top,period_ns,0.709
ntd_top,power_mw,210.375
ntd_top,setup_slack_ns,0.011359
ntd_top,synth_cells,46649
ntd_top,timed_endpoints,75792
ntd_top,wire_length_um,751477
