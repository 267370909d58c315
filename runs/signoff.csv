name,figure,value
ibwt_lane,bench_bytes_per_kcycle,3443
ibwt_lane,cell_area_um2,4682
ibwt_lane,core_area_um2,29003.7
ibwt_lane,die_area_um2,29745.1
ibwt_lane,excepted_endpoints,0
ibwt_lane,exceptions,4
ibwt_lane,hold_slack_ns,0.015029
ibwt_lane,period_ns,1.2195
ibwt_lane,power_mw,85.781
ibwt_lane,setup_slack_ns,0.168898
ibwt_lane,synth_cells,26455
ibwt_lane,timed_endpoints,25356
ibwt_lane,wire_length_um,250123
