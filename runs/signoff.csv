name,figure,value
cmu,bench_atoms_per_kcycle,374
cmu,bench_cycles,12485
cmu,bench_drain_cycles,4178
cmu,bench_interleaved_atoms_per_kcycle,500
cmu,bench_sorted_atoms_per_kcycle,90
cmu,bench_window_end_ns,7359
cmu,bench_window_start_ns,86
cmu,cell_area_um2,7791.29
cmu,core_area_um2,180133
cmu,die_area_um2,181192
cmu,excepted_endpoints,0
cmu,exceptions,2
cmu,hold_slack_ns,0.003484
cmu,period_ns,0.909
cmu,power_mw,461.522
cmu,setup_slack_ns,0.008488
cmu,synth_cells,44078
cmu,timed_endpoints,34518
cmu,wire_length_um,373393
cmu_eco,bench_atoms_per_kcycle,374
cmu_eco,bench_cycles,12485
cmu_eco,bench_drain_cycles,4178
cmu_eco,bench_interleaved_atoms_per_kcycle,500
cmu_eco,bench_sorted_atoms_per_kcycle,90
cmu_eco,bench_window_end_ns,7359
cmu_eco,bench_window_start_ns,86
cmu_eco,cell_area_um2,7792.6
cmu_eco,core_area_um2,180133
cmu_eco,die_area_um2,181192
cmu_eco,excepted_endpoints,0
cmu_eco,exceptions,2
cmu_eco,hold_slack_ns,0.007751
cmu_eco,period_ns,0.8695
cmu_eco,power_mw,473.221
cmu_eco,setup_slack_ns,0.00332
cmu_eco,synth_cells,44078
cmu_eco,timed_endpoints,34518
cmu_eco,wire_length_um,373392
cmu_tile,bench_atoms_per_kcycle,374
cmu_tile,bench_cycles,12485
cmu_tile,bench_drain_cycles,4178
cmu_tile,bench_interleaved_atoms_per_kcycle,500
cmu_tile,bench_sorted_atoms_per_kcycle,90
cmu_tile,bench_window_end_ns,7359
cmu_tile,bench_window_start_ns,86
cmu_tile,cell_area_um2,4763.27
cmu_tile,core_area_um2,12125
cmu_tile,die_area_um2,12597.1
cmu_tile,excepted_endpoints,0
cmu_tile,exceptions,2
cmu_tile,hold_slack_ns,0.010433
cmu_tile,period_ns,0.909
cmu_tile,power_mw,54.3061
cmu_tile,setup_slack_ns,0.068848
cmu_tile,synth_cells,31781
cmu_tile,timed_endpoints,19456
cmu_tile,wire_length_um,162817
cmu_tile_eco,bench_atoms_per_kcycle,374
cmu_tile_eco,bench_cycles,12485
cmu_tile_eco,bench_drain_cycles,4178
cmu_tile_eco,bench_interleaved_atoms_per_kcycle,500
cmu_tile_eco,bench_sorted_atoms_per_kcycle,90
cmu_tile_eco,bench_window_end_ns,7359
cmu_tile_eco,bench_window_start_ns,86
cmu_tile_eco,cell_area_um2,4763.27
cmu_tile_eco,core_area_um2,12125
cmu_tile_eco,die_area_um2,12597.1
cmu_tile_eco,excepted_endpoints,0
cmu_tile_eco,exceptions,2
cmu_tile_eco,hold_slack_ns,0.010433
cmu_tile_eco,period_ns,0.8695
cmu_tile_eco,power_mw,55.6168
cmu_tile_eco,setup_slack_ns,0.029348
cmu_tile_eco,synth_cells,31781
cmu_tile_eco,timed_endpoints,19456
cmu_tile_eco,wire_length_um,162817
