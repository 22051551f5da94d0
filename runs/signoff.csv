name,figure,value
vpu_lane,bench_lane_result_pct,100
vpu_lane,cell_area_um2,2461.83
vpu_lane,core_area_um2,6542.34
vpu_lane,die_area_um2,6718.46
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,1
vpu_lane,hold_slack_ns,0.004397
vpu_lane,period_ns,1.111
vpu_lane,power_mw,16.3822
vpu_lane,setup_slack_ns,0.014398
vpu_lane,synth_cells,14466
vpu_lane,timed_endpoints,12898
vpu_lane,wire_length_um,125864
vpu_top,bench_lane_result_pct,100
vpu_top,cell_area_um2,4305.56
vpu_top,core_area_um2,47644.7
vpu_top,die_area_um2,48166.9
vpu_top,excepted_endpoints,1432
vpu_top,exceptions,14
vpu_top,hold_slack_ns,0.010355
vpu_top,max_delays_ns,14.222
vpu_top,period_ns,1.111
vpu_top,power_mw,89.1486
vpu_top,setup_slack_ns,0.035159
vpu_top,synth_cells,21373
vpu_top,timed_endpoints,31254
vpu_top,wire_length_um,368251
vpu_top_eco1,bench_lane_result_pct,100
vpu_top_eco1,cell_area_um2,4562.81
vpu_top_eco1,core_area_um2,47458.9
vpu_top_eco1,die_area_um2,47980.6
vpu_top_eco1,excepted_endpoints,1432
vpu_top_eco1,exceptions,14
vpu_top_eco1,hold_slack_ns,0.008582
vpu_top_eco1,max_delays_ns,14.222
vpu_top_eco1,period_ns,1.111
vpu_top_eco1,power_mw,182.309
vpu_top_eco1,setup_slack_ns,0.033286
vpu_top_eco1,synth_cells,21146
vpu_top_eco1,timed_endpoints,31230
vpu_top_eco1,wire_length_um,365316
