name,figure,value
aubisque,bench_feedback_latency_cycles,63
aubisque,bench_multipliers,2
aubisque,bench_peak_end_ns,135354
aubisque,bench_peak_start_ns,109010
aubisque,bench_solve_cycles,26
aubisque,cell_area_um2,2.16145e+06
aubisque,core_area_um2,5.33458e+06
aubisque,die_area_um2,9.1809e+06
aubisque,excepted_endpoints,891
aubisque,exceptions,18
aubisque,hold_slack_ns,0.055374
aubisque,latency_beyond_two_solves,11
aubisque,max_delays_ns,37.02
aubisque,multicycles,2
aubisque,period_ns,8.51
aubisque,power_mw,123.107
aubisque,setup_slack_ns,0.084413
aubisque,solve_rate_product,52
aubisque,synth_cells,193047
aubisque,timed_endpoints,77503
aubisque,wire_length_um,8.104e+06
