name,figure,value
gavarnie_ec,bench_decision_latency_cycles,5
gavarnie_ec,bench_sample_interval_cycles,12
gavarnie_ec,cell_area_um2,853105
gavarnie_ec,core_area_um2,2.01494e+06
gavarnie_ec,die_area_um2,2.07701e+06
gavarnie_ec,die_aspect_ratio,1.2501
gavarnie_ec,excepted_endpoints,624
gavarnie_ec,exceptions,6
gavarnie_ec,hold_slack_ns,0.048458
gavarnie_ec,max_delays_ns,47.142
gavarnie_ec,period_ns,7.142
gavarnie_ec,power_mw,68.1644
gavarnie_ec,setup_slack_ns,0.087128
gavarnie_ec,synth_cells,34995
gavarnie_ec,timed_endpoints,45844
gavarnie_ec,wire_length_um,2.14568e+06
