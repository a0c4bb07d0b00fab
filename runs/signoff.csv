name,figure,value
sie_lane,bench_sweep_cycles,4105
sie_lane,cell_area_um2,6798.9
sie_lane,core_area_um2,11495.2
sie_lane,die_area_um2,11774.5
sie_lane,excepted_endpoints,432
sie_lane,exceptions,12
sie_lane,hold_slack_ns,0.008869
sie_lane,max_delays_ns,12.922
sie_lane,period_ns,0.888
sie_lane,setup_slack_ns,0.067705
sie_lane,synth_cells,21983
sie_lane,timed_endpoints,62119
sie_lane,wire_length_um,134398
