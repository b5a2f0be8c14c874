name,figure,value
hearthstone,bench_synapses_per_cycle,3.9872
hearthstone,cell_area_um2,492840
hearthstone,core_area_um2,2.41889e+06
hearthstone,die_area_um2,5.0111e+06
hearthstone,excepted_endpoints,15812
hearthstone,exceptions,22
hearthstone,hold_slack_ns,0.051592
hearthstone,max_delays_ns,28.333
hearthstone,multicycles,3
hearthstone,period_ns,8.333
hearthstone,power_mw,30.9526
hearthstone,setup_slack_ns,0.349949
hearthstone,synth_cells,22593
hearthstone,timed_endpoints,50063
hearthstone,wire_length_um,2.46803e+06
hearthstone_eco,bench_synapses_per_cycle,3.9872
hearthstone_eco,cell_area_um2,493364
hearthstone_eco,core_area_um2,2.41889e+06
hearthstone_eco,die_area_um2,5.0111e+06
hearthstone_eco,excepted_endpoints,15824
hearthstone_eco,exceptions,22
hearthstone_eco,hold_slack_ns,0.050439
hearthstone_eco,max_delays_ns,28.333
hearthstone_eco,multicycles,3
hearthstone_eco,period_ns,8.333
hearthstone_eco,power_mw,30.9746
hearthstone_eco,setup_slack_ns,0.34806
hearthstone_eco,synth_cells,22658
hearthstone_eco,timed_endpoints,50102
hearthstone_eco,wire_length_um,2.47212e+06
