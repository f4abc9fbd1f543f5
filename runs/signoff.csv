name,figure,value
rxba,bench_bitmap_latency_cycles,9
rxba,bench_cycles_per_update,4
rxba,bench_mpdu_latency_cycles,6
rxba,bench_words_per_cycle,1
rxba,cell_area_um2,784102
rxba,core_area_um2,3.17696e+06
rxba,die_area_um2,3.26013e+06
rxba,excepted_endpoints,3604
rxba,exceptions,6
rxba,hold_slack_ns,-0.011354
rxba,max_delays_ns,23.623
rxba,period_ns,7.246
rxba,power_mw,36.9738
rxba,setup_slack_ns,-0.21899
rxba,synth_cells,32392
rxba,timed_endpoints,37760
rxba,wire_length_um,4.00088e+06
