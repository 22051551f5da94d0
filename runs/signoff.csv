name,figure,value
vpu_lane,bench_lane_result_pct,100
vpu_lane,cell_area_um2,2566.68
vpu_lane,core_area_um2,6542.34
vpu_lane,die_area_um2,6718.46
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,1
vpu_lane,hold_slack_ns,-0.014107
vpu_lane,period_ns,1.111
vpu_lane,power_mw,30.6743
vpu_lane,setup_slack_ns,0.007343
vpu_lane,synth_cells,14406
vpu_lane,timed_endpoints,12886
vpu_lane,wire_length_um,125512
