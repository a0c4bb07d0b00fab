name,figure,value
sie_lane,bench_sweep_cycles,4105
sie_lane,cell_area_um2,7031.15
sie_lane,core_area_um2,11322.4
sie_lane,die_area_um2,11600.7
sie_lane,excepted_endpoints,364
sie_lane,exceptions,12
sie_lane,hold_slack_ns,0.007947
sie_lane,max_delays_ns,12.922
sie_lane,period_ns,0.888
sie_lane,power_mw,14.6932
sie_lane,setup_slack_ns,0.066638
sie_lane,synth_cells,22483
sie_lane,timed_endpoints,62577
sie_lane,wire_length_um,146467
sie_top,bench_sweep_cycles,4105
sie_top,cell_area_um2,12084
sie_top,core_area_um2,202427
sie_top,die_area_um2,206363
sie_top,excepted_endpoints,888
sie_top,exceptions,17
sie_top,hold_slack_ns,0.005763
sie_top,max_delays_ns,16.922
sie_top,period_ns,0.888
sie_top,power_mw,292.141
sie_top,setup_slack_ns,0.037801
sie_top,synth_cells,47824
sie_top,timed_endpoints,65554
sie_top,wire_length_um,976800
