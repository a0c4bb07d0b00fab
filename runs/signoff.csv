name,figure,value
sie_lane,bench_sweep_cycles,4105
sie_lane,cell_area_um2,7054.58
sie_lane,core_area_um2,11322.4
sie_lane,die_area_um2,11600.7
sie_lane,excepted_endpoints,368
sie_lane,exceptions,12
sie_lane,hold_slack_ns,0.008082
sie_lane,max_delays_ns,12.922
sie_lane,period_ns,0.888
sie_lane,power_mw,14.6395
sie_lane,setup_slack_ns,0.091807
sie_lane,synth_cells,22522
sie_lane,timed_endpoints,62577
sie_lane,wire_length_um,146397
sie_lane_1200,bench_sweep_cycles,4376
sie_lane_1200,cell_area_um2,7054.58
sie_lane_1200,core_area_um2,11322.4
sie_lane_1200,die_area_um2,11600.7
sie_lane_1200,excepted_endpoints,368
sie_lane_1200,exceptions,12
sie_lane_1200,hold_slack_ns,0.008082
sie_lane_1200,max_delays_ns,12.867
sie_lane_1200,period_ns,0.833
sie_lane_1200,power_mw,14.7608
sie_lane_1200,setup_slack_ns,0.05586
sie_lane_1200,synth_cells,22522
sie_lane_1200,timed_endpoints,62577
sie_lane_1200,wire_length_um,146397
sie_top,bench_sweep_cycles,4105
sie_top,cell_area_um2,11831.2
sie_top,core_area_um2,202427
sie_top,die_area_um2,206363
sie_top,excepted_endpoints,900
sie_top,exceptions,17
sie_top,hold_slack_ns,0.004466
sie_top,max_delays_ns,16.922
sie_top,period_ns,0.888
sie_top,power_mw,291.946
sie_top,setup_slack_ns,0.08343
sie_top,synth_cells,47938
sie_top,timed_endpoints,65684
sie_top,wire_length_um,951181
sie_top_1200,bench_sweep_cycles,4376
sie_top_1200,cell_area_um2,11831.2
sie_top_1200,core_area_um2,202427
sie_top_1200,die_area_um2,206363
sie_top_1200,excepted_endpoints,900
sie_top_1200,exceptions,17
sie_top_1200,hold_slack_ns,0.004466
sie_top_1200,max_delays_ns,16.867
sie_top_1200,period_ns,0.833
sie_top_1200,power_mw,296.231
sie_top_1200,setup_slack_ns,0.02843
sie_top_1200,synth_cells,47938
sie_top_1200,timed_endpoints,65684
sie_top_1200,wire_length_um,951181
sie_top_eco,bench_sweep_cycles,4105
sie_top_eco,cell_area_um2,11875.3
sie_top_eco,core_area_um2,202427
sie_top_eco,die_area_um2,206363
sie_top_eco,excepted_endpoints,900
sie_top_eco,exceptions,17
sie_top_eco,hold_slack_ns,0.004466
sie_top_eco,max_delays_ns,16.922
sie_top_eco,period_ns,0.888
sie_top_eco,power_mw,292.08
sie_top_eco,setup_slack_ns,0.083712
sie_top_eco,synth_cells,48481
sie_top_eco,timed_endpoints,65716
sie_top_eco,wire_length_um,963481
sie_top_eco_1200,bench_sweep_cycles,4376
sie_top_eco_1200,cell_area_um2,11875.3
sie_top_eco_1200,core_area_um2,202427
sie_top_eco_1200,die_area_um2,206363
sie_top_eco_1200,excepted_endpoints,900
sie_top_eco_1200,exceptions,17
sie_top_eco_1200,hold_slack_ns,0.004466
sie_top_eco_1200,max_delays_ns,16.867
sie_top_eco_1200,period_ns,0.833
sie_top_eco_1200,power_mw,296.379
sie_top_eco_1200,setup_slack_ns,0.028712
sie_top_eco_1200,synth_cells,48481
sie_top_eco_1200,timed_endpoints,65716
sie_top_eco_1200,wire_length_um,963481
