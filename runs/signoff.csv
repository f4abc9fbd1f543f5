name,figure,value
rxba,bench_bitmap_latency_cycles,9
rxba,bench_cycles_per_update,4
rxba,bench_mpdu_latency_cycles,6
rxba,bench_words_per_cycle,1
rxba,cell_area_um2,789669
rxba,core_area_um2,3.17696e+06
rxba,die_area_um2,3.26013e+06
rxba,excepted_endpoints,3560
rxba,exceptions,6
rxba,hold_slack_ns,0.035728
rxba,max_delays_ns,23.623
rxba,period_ns,7.246
rxba,power_mw,37.0357
rxba,setup_slack_ns,0.009663
rxba,synth_cells,32392
rxba,timed_endpoints,37738
rxba,wire_length_um,4.01489e+06
