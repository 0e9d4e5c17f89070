name,figure,value
acq_part,bench_detect_latency_cycles,15
acq_part,bench_symbols_per_cycle,8
acq_part,cell_area_um2,5167.01
acq_part,core_area_um2,9302.01
acq_part,die_area_um2,9811.84
acq_part,excepted_endpoints,0
acq_part,exceptions,1
acq_part,hold_slack_ns,0.002957
acq_part,period_ns,1
acq_part,power_mw,20.4881
acq_part,setup_slack_ns,0.01412
acq_part,synth_cells,27566
acq_part,timed_endpoints,30448
acq_part,wire_length_um,147271
