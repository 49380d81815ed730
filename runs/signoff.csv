name,figure,value
plaice_lwe,bench_bist_cycles,2565
plaice_lwe,bench_candidate_cycles,285
plaice_lwe,bench_lanes,2
plaice_lwe,bench_worst_candidate_cycles,293
plaice_lwe,candidate_cycles_over_budget,-35
plaice_lwe,cell_area_um2,10380.1
plaice_lwe,core_area_um2,37045.2
plaice_lwe,die_area_um2,37605
plaice_lwe,excepted_endpoints,30
plaice_lwe,exceptions,8
plaice_lwe,hold_slack_ns,0.013801
plaice_lwe,max_delays_ns,0.943
plaice_lwe,period_ns,0.943
plaice_lwe,power_less_fixed_macro_mw,20.1008
plaice_lwe,power_mw,60.1008
plaice_lwe,setup_slack_ns,0.034879
plaice_lwe,synth_cells,55211
plaice_lwe,timed_endpoints,78291
plaice_lwe,wire_length_um,511113
