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
rxba_eco,bench_bitmap_latency_cycles,9
rxba_eco,bench_cycles_per_update,4
rxba_eco,bench_mpdu_latency_cycles,6
rxba_eco,bench_words_per_cycle,1
rxba_eco,cell_area_um2,791608
rxba_eco,core_area_um2,3.17696e+06
rxba_eco,die_area_um2,3.26013e+06
rxba_eco,eco_area_added_pct,0.245621
rxba_eco,eco_cells_touched_pct,0.560348
rxba_eco,excepted_endpoints,3560
rxba_eco,exceptions,6
rxba_eco,hold_slack_ns,0.039929
rxba_eco,max_delays_ns,23.4965
rxba_eco,period_ns,6.993
rxba_eco,power_mw,38.3876
rxba_eco,setup_slack_ns,0.056767
rxba_eco,synth_cells,32392
rxba_eco,timed_endpoints,37738
rxba_eco,wire_length_um,4.01408e+06
