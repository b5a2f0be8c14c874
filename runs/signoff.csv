name,figure,value
hearthstone,bench_synapses_per_cycle,3.9872
hearthstone,cell_area_um2,492098
hearthstone,core_area_um2,2.52551e+06
hearthstone,die_area_um2,5.17193e+06
hearthstone,excepted_endpoints,15804
hearthstone,exceptions,22
hearthstone,hold_slack_ns,-0.386429
hearthstone,max_delays_ns,28.333
hearthstone,multicycles,3
hearthstone,period_ns,8.333
hearthstone,power_mw,30.212
hearthstone,setup_slack_ns,0.328561
hearthstone,synth_cells,22626
hearthstone,timed_endpoints,50029
hearthstone,wire_length_um,2.43454e+06
