name,figure,value
ovc,bench_figure_interval_cycles,2
ovc,bench_latency_cycles,33
ovc,bench_virus_end_ns,687397
ovc,bench_virus_start_ns,640791
ovc,cell_area_um2,2.26764e+06
ovc,core_area_um2,5.87265e+06
ovc,die_area_um2,5.97938e+06
ovc,excepted_endpoints,1292
ovc,exceptions,13
ovc,hold_slack_ns,0.035261
ovc,max_delays_ns,3.9
ovc,multicycles,3
ovc,period_ns,7.8125
ovc,power_mw,227.444
ovc,setup_slack_ns,0.123831
ovc,synth_cells,120101
ovc,timed_endpoints,119440
ovc,wire_length_um,9.23535e+06
