name,figure,value
ibwt_lane,bench_bytes_per_kcycle,3443
ibwt_lane,cell_area_um2,4682
ibwt_lane,core_area_um2,29003.7
ibwt_lane,die_area_um2,29745.1
ibwt_lane,excepted_endpoints,0
ibwt_lane,exceptions,4
ibwt_lane,hold_slack_ns,0.015029
ibwt_lane,period_ns,1.2195
ibwt_lane,power_mw,85.7676
ibwt_lane,setup_slack_ns,0.168898
ibwt_lane,synth_cells,26455
ibwt_lane,timed_endpoints,25356
ibwt_lane,wire_length_um,250123
ibwt_lane-1000,bench_bytes_per_kcycle,3443
ibwt_lane-1000,cell_area_um2,4682.48
ibwt_lane-1000,core_area_um2,29003.7
ibwt_lane-1000,die_area_um2,29745.1
ibwt_lane-1000,excepted_endpoints,0
ibwt_lane-1000,exceptions,4
ibwt_lane-1000,hold_slack_ns,0.015233
ibwt_lane-1000,period_ns,1
ibwt_lane-1000,power_mw,103.03
ibwt_lane-1000,setup_slack_ns,0.027507
ibwt_lane-1000,synth_cells,26455
ibwt_lane-1000,timed_endpoints,25356
ibwt_lane-1000,wire_length_um,250448
ibwt_lane-850,bench_bytes_per_kcycle,3443
ibwt_lane-850,cell_area_um2,4682
ibwt_lane-850,core_area_um2,29003.7
ibwt_lane-850,die_area_um2,29745.1
ibwt_lane-850,excepted_endpoints,0
ibwt_lane-850,exceptions,4
ibwt_lane-850,hold_slack_ns,0.015029
ibwt_lane-850,period_ns,1.176
ibwt_lane-850,power_mw,88.0162
ibwt_lane-850,setup_slack_ns,0.125398
ibwt_lane-850,synth_cells,26455
ibwt_lane-850,timed_endpoints,25356
ibwt_lane-850,wire_length_um,250123
ibwt_lane-850-spare,bench_bytes_per_kcycle,3443
ibwt_lane-850-spare,cell_area_um2,4772.27
ibwt_lane-850-spare,core_area_um2,29003.7
ibwt_lane-850-spare,die_area_um2,29745.1
ibwt_lane-850-spare,excepted_endpoints,0
ibwt_lane-850-spare,exceptions,4
ibwt_lane-850-spare,hold_slack_ns,0.014728
ibwt_lane-850-spare,period_ns,1.176
ibwt_lane-850-spare,power_mw,88.0571
ibwt_lane-850-spare,setup_slack_ns,0.125393
ibwt_lane-850-spare,synth_cells,26455
ibwt_lane-850-spare,timed_endpoints,25356
ibwt_lane-850-spare,wire_length_um,250807
ibwt_top,bench_bytes_per_kcycle,3443
ibwt_top,cell_area_um2,1812.82
ibwt_top,core_area_um2,141916
ibwt_top,die_area_um2,252385
ibwt_top,excepted_endpoints,158
ibwt_top,exceptions,12
ibwt_top,hold_slack_ns,0.007588
ibwt_top,max_delays_ns,1.2195
ibwt_top,period_ns,1.2195
ibwt_top,power_mw,396.467
ibwt_top,setup_slack_ns,0.113213
ibwt_top,synth_cells,7240
ibwt_top,timed_endpoints,11454
ibwt_top,wire_length_um,458456
ibwt_top-1000,bench_bytes_per_kcycle,3443
ibwt_top-1000,cell_area_um2,1812.82
ibwt_top-1000,core_area_um2,141916
ibwt_top-1000,die_area_um2,252385
ibwt_top-1000,excepted_endpoints,158
ibwt_top-1000,exceptions,12
ibwt_top-1000,hold_slack_ns,0.007587
ibwt_top-1000,max_delays_ns,2.2195
ibwt_top-1000,period_ns,1
ibwt_top-1000,power_mw,455.959
ibwt_top-1000,setup_slack_ns,0.037094
ibwt_top-1000,synth_cells,7240
ibwt_top-1000,timed_endpoints,11454
ibwt_top-1000,wire_length_um,458468
ibwt_top-1000-eco1,bench_bytes_per_kcycle,3443
ibwt_top-1000-eco1,cell_area_um2,1839.86
ibwt_top-1000-eco1,core_area_um2,141916
ibwt_top-1000-eco1,die_area_um2,252385
ibwt_top-1000-eco1,excepted_endpoints,222
ibwt_top-1000-eco1,exceptions,12
ibwt_top-1000-eco1,hold_slack_ns,0.007612
ibwt_top-1000-eco1,max_delays_ns,2.2195
ibwt_top-1000-eco1,period_ns,1
ibwt_top-1000-eco1,power_mw,456.001
ibwt_top-1000-eco1,setup_slack_ns,0.037094
ibwt_top-1000-eco1,synth_cells,7408
ibwt_top-1000-eco1,timed_endpoints,11582
ibwt_top-1000-eco1,wire_length_um,459580
ibwt_top-850,bench_bytes_per_kcycle,3443
ibwt_top-850,cell_area_um2,1812.82
ibwt_top-850,core_area_um2,141916
ibwt_top-850,die_area_um2,252385
ibwt_top-850,excepted_endpoints,158
ibwt_top-850,exceptions,12
ibwt_top-850,hold_slack_ns,0.007588
ibwt_top-850,max_delays_ns,2.3955
ibwt_top-850,period_ns,1.176
ibwt_top-850,power_mw,397.192
ibwt_top-850,setup_slack_ns,0.071423
ibwt_top-850,synth_cells,7240
ibwt_top-850,timed_endpoints,11454
ibwt_top-850,wire_length_um,458456
ibwt_top-850-eco1,bench_bytes_per_kcycle,3443
ibwt_top-850-eco1,cell_area_um2,1839.86
ibwt_top-850-eco1,core_area_um2,141916
ibwt_top-850-eco1,die_area_um2,252385
ibwt_top-850-eco1,excepted_endpoints,222
ibwt_top-850-eco1,exceptions,12
ibwt_top-850-eco1,hold_slack_ns,0.007563
ibwt_top-850-eco1,max_delays_ns,2.3955
ibwt_top-850-eco1,period_ns,1.176
ibwt_top-850-eco1,power_mw,397.228
ibwt_top-850-eco1,setup_slack_ns,0.073305
ibwt_top-850-eco1,synth_cells,7408
ibwt_top-850-eco1,timed_endpoints,11582
ibwt_top-850-eco1,wire_length_um,459571
ibwt_top-850-eco2,bench_bytes_per_kcycle,3443
ibwt_top-850-eco2,cell_area_um2,1871.9
ibwt_top-850-eco2,core_area_um2,141916
ibwt_top-850-eco2,die_area_um2,252385
ibwt_top-850-eco2,excepted_endpoints,224
ibwt_top-850-eco2,exceptions,12
ibwt_top-850-eco2,hold_slack_ns,0.007566
ibwt_top-850-eco2,max_delays_ns,2.3955
ibwt_top-850-eco2,period_ns,1.176
ibwt_top-850-eco2,power_mw,397.248
ibwt_top-850-eco2,setup_slack_ns,0.0718
ibwt_top-850-eco2,synth_cells,7480
ibwt_top-850-eco2,timed_endpoints,11594
ibwt_top-850-eco2,wire_length_um,461103
ibwt_top-850-rect,bench_bytes_per_kcycle,3443
ibwt_top-850-rect,cell_area_um2,1829.59
ibwt_top-850-rect,core_area_um2,198040
ibwt_top-850-rect,die_area_um2,199982
ibwt_top-850-rect,excepted_endpoints,224
ibwt_top-850-rect,exceptions,12
ibwt_top-850-rect,hold_slack_ns,0.006967
ibwt_top-850-rect,max_delays_ns,2.3955
ibwt_top-850-rect,period_ns,1.176
ibwt_top-850-rect,power_mw,397.397
ibwt_top-850-rect,setup_slack_ns,0.105556
ibwt_top-850-rect,synth_cells,7283
ibwt_top-850-rect,timed_endpoints,11642
ibwt_top-850-rect,wire_length_um,383737
ibwt_top-850-spare,bench_bytes_per_kcycle,3443
ibwt_top-850-spare,cell_area_um2,1871.9
ibwt_top-850-spare,core_area_um2,141916
ibwt_top-850-spare,die_area_um2,252385
ibwt_top-850-spare,excepted_endpoints,222
ibwt_top-850-spare,exceptions,12
ibwt_top-850-spare,hold_slack_ns,0.007563
ibwt_top-850-spare,max_delays_ns,2.3955
ibwt_top-850-spare,period_ns,1.176
ibwt_top-850-spare,power_mw,397.247
ibwt_top-850-spare,setup_slack_ns,0.072835
ibwt_top-850-spare,synth_cells,7408
ibwt_top-850-spare,timed_endpoints,11582
ibwt_top-850-spare,wire_length_um,459772
