name,figure,value
ntd_tile,cell_area_um2,3304.47
ntd_tile,core_area_um2,4829.48
ntd_tile,die_area_um2,4936.2
ntd_tile,excepted_endpoints,0
ntd_tile,exceptions,1
ntd_tile,hold_slack_ns,0.005091
ntd_tile,period_ns,0.709
ntd_tile,power_mw,14.0813
ntd_tile,setup_slack_ns,0.029138
ntd_tile,synth_cells,17346
ntd_tile,timed_endpoints,18526
ntd_tile,wire_length_um,109511
