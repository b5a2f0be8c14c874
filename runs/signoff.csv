name,figure,value
hearthstone,bench_synapses_per_cycle,3.9872
hearthstone,cell_area_um2,493473
hearthstone,core_area_um2,2.52551e+06
hearthstone,die_area_um2,5.17193e+06
hearthstone,excepted_endpoints,15812
hearthstone,exceptions,22
hearthstone,hold_slack_ns,0.065176
hearthstone,max_delays_ns,28.333
hearthstone,multicycles,3
hearthstone,period_ns,8.333
hearthstone,power_mw,30.6413
hearthstone,setup_slack_ns,0.309398
hearthstone,synth_cells,22593
hearthstone,timed_endpoints,50035
hearthstone,wire_length_um,2.40721e+06
