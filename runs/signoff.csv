name,figure,value
rcu_slice,bench_not_ready_cycles,0
rcu_slice,bench_updates_per_cycle_single_id,1
rcu_slice,bench_updates_per_cycle_uniform,2
rcu_slice,cell_area_um2,5731.63
rcu_slice,core_area_um2,20872
rcu_slice,die_area_um2,21188.2
rcu_slice,excepted_endpoints,0
rcu_slice,exceptions,4
rcu_slice,hold_slack_ns,0.009157
rcu_slice,period_ns,1.25
rcu_slice,power_mw,32.8911
rcu_slice,setup_slack_ns,0.013981
rcu_slice,synth_cells,29227
rcu_slice,timed_endpoints,30518
rcu_slice,wire_length_um,214543
rcu_slice_eco,bench_not_ready_cycles,0
rcu_slice_eco,bench_updates_per_cycle_single_id,1
rcu_slice_eco,bench_updates_per_cycle_uniform,2
rcu_slice_eco,cell_area_um2,5796
rcu_slice_eco,core_area_um2,20872
rcu_slice_eco,die_area_um2,21188.2
rcu_slice_eco,eco_changed_cells_pct,1.8596
rcu_slice_eco,excepted_endpoints,0
rcu_slice_eco,exceptions,4
rcu_slice_eco,hold_slack_ns,0.004603
rcu_slice_eco,period_ns,1.25
rcu_slice_eco,power_mw,32.9003
rcu_slice_eco,setup_slack_ns,0.011733
rcu_slice_eco,synth_cells,29227
rcu_slice_eco,timed_endpoints,30518
rcu_slice_eco,wire_length_um,214156
rcu_top,bench_not_ready_cycles,0
rcu_top,bench_updates_per_cycle_single_id,1
rcu_top,bench_updates_per_cycle_uniform,2
rcu_top,cell_area_um2,8472.61
rcu_top,core_area_um2,128830
rcu_top,die_area_um2,129867
rcu_top,excepted_endpoints,1
rcu_top,exceptions,5
rcu_top,hold_slack_ns,0.005517
rcu_top,max_delays_ns,2.5
rcu_top,period_ns,1.25
rcu_top,power_mw,150.446
rcu_top,setup_slack_ns,0.003918
rcu_top,synth_cells,41600
rcu_top,timed_endpoints,41813
rcu_top,wire_length_um,596149
