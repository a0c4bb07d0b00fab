name,figure,value
sie_lane,bench_sweep_cycles,4105
sie_lane,cell_area_um2,6959.56
sie_lane,core_area_um2,11322.4
sie_lane,die_area_um2,11600.7
sie_lane,excepted_endpoints,436
sie_lane,exceptions,12
sie_lane,hold_slack_ns,0.007861
sie_lane,max_delays_ns,12.922
sie_lane,period_ns,0.888
sie_lane,power_mw,14.4167
sie_lane,setup_slack_ns,0.062381
sie_lane,synth_cells,21983
sie_lane,timed_endpoints,62119
sie_lane,wire_length_um,145364
sie_top,bench_sweep_cycles,4105
sie_top,cell_area_um2,11575.8
sie_top,core_area_um2,202427
sie_top,die_area_um2,206363
sie_top,excepted_endpoints,710
sie_top,exceptions,17
sie_top,hold_slack_ns,0.00817
sie_top,max_delays_ns,16.922
sie_top,period_ns,0.888
sie_top,power_mw,289.739
sie_top,setup_slack_ns,0.059212
sie_top,synth_cells,46795
sie_top,timed_endpoints,63630
sie_top,wire_length_um,896101
