name,figure,value
acq_part,bench_detect_latency_cycles,20
acq_part,bench_symbols_per_cycle,8
acq_part,cell_area_um2,5206.34
acq_part,core_area_um2,9302.01
acq_part,die_area_um2,9811.84
acq_part,excepted_endpoints,0
acq_part,exceptions,1
acq_part,hold_slack_ns,0.00368
acq_part,period_ns,1
acq_part,power_mw,20.4498
acq_part,setup_slack_ns,0.023632
acq_part,synth_cells,28034
acq_part,timed_endpoints,30533
acq_part,wire_length_um,148542
acq_top,bench_detect_latency_cycles,20
acq_top,bench_fine_search_cycles,1072
acq_top,bench_symbols_per_cycle,64
acq_top,cell_area_um2,5216.21
acq_top,core_area_um2,115190
acq_top,die_area_um2,116727
acq_top,excepted_endpoints,1122
acq_top,exceptions,19
acq_top,hold_slack_ns,0.000867
acq_top,max_delays_ns,13
acq_top,multicycles,3
acq_top,period_ns,1
acq_top,power_mw,243.732
acq_top,setup_slack_ns,0.013268
acq_top,synth_cells,31340
acq_top,timed_endpoints,34170
acq_top,wire_length_um,561445
