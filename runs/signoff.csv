name,figure,value
plaice_lwe,bench_bist_cycles,2565
plaice_lwe,bench_candidate_cycles,285
plaice_lwe,bench_lanes,2
plaice_lwe,bench_reset_limit_candidate_cycles,285
plaice_lwe,bench_worst_candidate_cycles,293
plaice_lwe,candidate_cycles_over_budget,-35
plaice_lwe,cell_area_um2,10318.5
plaice_lwe,core_area_um2,37045.2
plaice_lwe,die_area_um2,37605
plaice_lwe,excepted_endpoints,30
plaice_lwe,exceptions,8
plaice_lwe,hold_slack_ns,0.013665
plaice_lwe,max_delays_ns,0.943
plaice_lwe,period_ns,0.943
plaice_lwe,power_less_fixed_macro_mw,20.1863
plaice_lwe,power_mw,60.1863
plaice_lwe,setup_slack_ns,0.048003
plaice_lwe,synth_cells,54374
plaice_lwe,timed_endpoints,78364
plaice_lwe,wire_length_um,501887
plaice_lwe_eco,bench_bist_cycles,2565
plaice_lwe_eco,bench_candidate_cycles,285
plaice_lwe_eco,bench_lanes,2
plaice_lwe_eco,bench_reset_limit_candidate_cycles,285
plaice_lwe_eco,bench_worst_candidate_cycles,293
plaice_lwe_eco,candidate_cycles_over_budget,-35
plaice_lwe_eco,cell_area_um2,10380.1
plaice_lwe_eco,core_area_um2,37045.2
plaice_lwe_eco,die_area_um2,37605
plaice_lwe_eco,excepted_endpoints,30
plaice_lwe_eco,exceptions,8
plaice_lwe_eco,hold_slack_ns,0.013801
plaice_lwe_eco,max_delays_ns,0.943
plaice_lwe_eco,period_ns,0.943
plaice_lwe_eco,power_less_fixed_macro_mw,20.007
plaice_lwe_eco,power_mw,60.007
plaice_lwe_eco,setup_slack_ns,0.004841
plaice_lwe_eco,synth_cells,54660
plaice_lwe_eco,timed_endpoints,78330
plaice_lwe_eco,wire_length_um,514595
