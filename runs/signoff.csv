name,figure,value
ntd_tile,cell_area_um2,3400.86
ntd_tile,core_area_um2,4829.48
ntd_tile,die_area_um2,4936.2
ntd_tile,excepted_endpoints,0
ntd_tile,exceptions,1
ntd_tile,hold_slack_ns,0.004021
ntd_tile,period_ns,0.709
ntd_tile,power_mw,14.675
ntd_tile,setup_slack_ns,0.02001
ntd_tile,synth_cells,17486
ntd_tile,timed_endpoints,18526
ntd_tile,wire_length_um,111179
ntd_top,bench_latency_cycles,120
ntd_top,bench_texel_interval_cycles,8
ntd_top,cell_area_um2,9671.54
ntd_top,core_area_um2,117340
ntd_top,die_area_um2,120868
ntd_top,excepted_endpoints,52
ntd_top,exceptions,4
ntd_top,hold_slack_ns,0.007172
ntd_top,max_delays_ns,0.709
ntd_top,period_ns,0.709
ntd_top,power_mw,267.733
ntd_top,setup_slack_ns,0.024112
ntd_top,synth_cells,46221
ntd_top,timed_endpoints,75508
ntd_top,wire_length_um,753451
