name,figure,value
hearthstone,bench_synapses_per_cycle,3.9872
hearthstone,cell_area_um2,534199
hearthstone,core_area_um2,2.41889e+06
hearthstone,die_area_um2,5.0111e+06
hearthstone,excepted_endpoints,15640
hearthstone,exceptions,22
hearthstone,hold_slack_ns,0.053968
hearthstone,max_delays_ns,28.333
hearthstone,multicycles,3
hearthstone,period_ns,8.333
hearthstone,power_mw,10.6526
hearthstone,setup_slack_ns,0.050921
hearthstone,synth_cells,25019
hearthstone,timed_endpoints,50070
hearthstone,wire_length_um,2.71736e+06
hearthstone_eco,bench_synapses_per_cycle,3.9872
hearthstone_eco,cell_area_um2,534199
hearthstone_eco,core_area_um2,2.41889e+06
hearthstone_eco,die_area_um2,5.0111e+06
hearthstone_eco,excepted_endpoints,15652
hearthstone_eco,exceptions,22
hearthstone_eco,hold_slack_ns,0.051046
hearthstone_eco,max_delays_ns,28.333
hearthstone_eco,multicycles,3
hearthstone_eco,period_ns,8.333
hearthstone_eco,power_mw,10.6534
hearthstone_eco,setup_slack_ns,0.050932
hearthstone_eco,synth_cells,25113
hearthstone_eco,timed_endpoints,50109
hearthstone_eco,wire_length_um,2.72439e+06
