name,figure,value
rxba,bench_bitmap_latency_cycles,9
rxba,bench_cycles_per_update,4
rxba,bench_mpdu_latency_cycles,6
rxba,bench_words_per_cycle,1
rxba,cell_area_um2,718671
rxba,core_area_um2,3.17696e+06
rxba,die_area_um2,3.26013e+06
rxba,excepted_endpoints,3612
rxba,exceptions,6
rxba,hold_slack_ns,0.017628
rxba,max_delays_ns,23.623
rxba,period_ns,7.246
rxba,power_mw,28.5477
rxba,setup_slack_ns,0.095397
rxba,synth_cells,33178
rxba,timed_endpoints,37715
rxba,wire_length_um,4.03518e+06
rxba_eco,bench_bitmap_latency_cycles,9
rxba_eco,bench_cycles_per_update,4
rxba_eco,bench_mpdu_latency_cycles,6
rxba_eco,bench_words_per_cycle,1
rxba_eco,cell_area_um2,721206
rxba_eco,core_area_um2,3.17696e+06
rxba_eco,die_area_um2,3.26013e+06
rxba_eco,eco_area_added_pct,0.3527
rxba_eco,eco_cells_touched_pct,0.795756
rxba_eco,excepted_endpoints,3612
rxba_eco,exceptions,6
rxba_eco,hold_slack_ns,0.018403
rxba_eco,max_delays_ns,23.4965
rxba_eco,period_ns,6.993
rxba_eco,power_mw,29.5876
rxba_eco,setup_slack_ns,0.062343
rxba_eco,synth_cells,33178
rxba_eco,timed_endpoints,37715
rxba_eco,wire_length_um,4.0357e+06
rxba_eco_lostirq,bench_bitmap_latency_cycles,9
rxba_eco_lostirq,bench_cycles_per_update,4
rxba_eco_lostirq,bench_mpdu_latency_cycles,6
rxba_eco_lostirq,bench_words_per_cycle,1
rxba_eco_lostirq,cell_area_um2,722115
rxba_eco_lostirq,core_area_um2,3.17696e+06
rxba_eco_lostirq,die_area_um2,3.26013e+06
rxba_eco_lostirq,eco_area_added_pct,0.126035
rxba_eco_lostirq,eco_cells_touched_pct,0.140449
rxba_eco_lostirq,excepted_endpoints,3624
rxba_eco_lostirq,exceptions,6
rxba_eco_lostirq,hold_slack_ns,0.018054
rxba_eco_lostirq,max_delays_ns,23.4965
rxba_eco_lostirq,period_ns,6.993
rxba_eco_lostirq,power_mw,29.6223
rxba_eco_lostirq,setup_slack_ns,0.061251
rxba_eco_lostirq,synth_cells,33222
rxba_eco_lostirq,timed_endpoints,37745
rxba_eco_lostirq,wire_length_um,4.04927e+06
rxba_eco_metal,bench_bitmap_latency_cycles,9
rxba_eco_metal,bench_cycles_per_update,4
rxba_eco_metal,bench_mpdu_latency_cycles,6
rxba_eco_metal,bench_words_per_cycle,1
rxba_eco_metal,cell_area_um2,738227
rxba_eco_metal,core_area_um2,3.17696e+06
rxba_eco_metal,die_area_um2,3.26013e+06
rxba_eco_metal,excepted_endpoints,3568
rxba_eco_metal,exceptions,6
rxba_eco_metal,hold_slack_ns,0.03774
rxba_eco_metal,max_delays_ns,23.4965
rxba_eco_metal,period_ns,6.993
rxba_eco_metal,power_mw,30.0676
rxba_eco_metal,setup_slack_ns,-0.168786
rxba_eco_metal,synth_cells,32442
rxba_eco_metal,timed_endpoints,37682
rxba_eco_metal,wire_length_um,3.99649e+06
rxba_eco_spares,bench_bitmap_latency_cycles,9
rxba_eco_spares,bench_cycles_per_update,4
rxba_eco_spares,bench_mpdu_latency_cycles,6
rxba_eco_spares,bench_words_per_cycle,1
rxba_eco_spares,cell_area_um2,737202
rxba_eco_spares,core_area_um2,3.17696e+06
rxba_eco_spares,die_area_um2,3.26013e+06
rxba_eco_spares,excepted_endpoints,3612
rxba_eco_spares,exceptions,6
rxba_eco_spares,hold_slack_ns,0.018314
rxba_eco_spares,max_delays_ns,23.4965
rxba_eco_spares,period_ns,6.993
rxba_eco_spares,power_mw,29.5917
rxba_eco_spares,setup_slack_ns,0.062343
rxba_eco_spares,spare_area_added_pct,2.21792
rxba_eco_spares,synth_cells,33178
rxba_eco_spares,timed_endpoints,37715
rxba_eco_spares,wire_length_um,4.0448e+06
rxba_lostirq,bench_bitmap_latency_cycles,9
rxba_lostirq,bench_cycles_per_update,4
rxba_lostirq,bench_mpdu_latency_cycles,6
rxba_lostirq,bench_words_per_cycle,1
rxba_lostirq,cell_area_um2,719580
rxba_lostirq,core_area_um2,3.17696e+06
rxba_lostirq,die_area_um2,3.26013e+06
rxba_lostirq,eco_area_added_pct,0.126491
rxba_lostirq,eco_cells_touched_pct,0.140699
rxba_lostirq,excepted_endpoints,3624
rxba_lostirq,exceptions,6
rxba_lostirq,hold_slack_ns,0.017977
rxba_lostirq,max_delays_ns,23.623
rxba_lostirq,period_ns,7.246
rxba_lostirq,power_mw,28.5761
rxba_lostirq,setup_slack_ns,0.095535
rxba_lostirq,synth_cells,33222
rxba_lostirq,timed_endpoints,37745
rxba_lostirq,wire_length_um,4.04861e+06
rxba_metal,bench_bitmap_latency_cycles,9
rxba_metal,bench_cycles_per_update,4
rxba_metal,bench_mpdu_latency_cycles,6
rxba_metal,bench_words_per_cycle,1
rxba_metal,cell_area_um2,725032
rxba_metal,core_area_um2,3.17696e+06
rxba_metal,die_area_um2,3.26013e+06
rxba_metal,excepted_endpoints,3596
rxba_metal,exceptions,6
rxba_metal,hold_slack_ns,0.03366
rxba_metal,max_delays_ns,23.623
rxba_metal,period_ns,7.246
rxba_metal,power_mw,28.3738
rxba_metal,setup_slack_ns,0.029183
rxba_metal,synth_cells,32432
rxba_metal,timed_endpoints,37780
rxba_metal,wire_length_um,3.99428e+06
rxba_spares,bench_bitmap_latency_cycles,9
rxba_spares,bench_cycles_per_update,4
rxba_spares,bench_mpdu_latency_cycles,6
rxba_spares,bench_words_per_cycle,1
rxba_spares,cell_area_um2,734667
rxba_spares,core_area_um2,3.17696e+06
rxba_spares,die_area_um2,3.26013e+06
rxba_spares,excepted_endpoints,3612
rxba_spares,exceptions,6
rxba_spares,hold_slack_ns,0.017532
rxba_spares,max_delays_ns,23.623
rxba_spares,period_ns,7.246
rxba_spares,power_mw,28.5522
rxba_spares,setup_slack_ns,0.095422
rxba_spares,spare_area_added_pct,2.22574
rxba_spares,synth_cells,33178
rxba_spares,timed_endpoints,37715
rxba_spares,wire_length_um,4.04462e+06
