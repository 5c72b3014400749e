name,figure,value
lbm_part,bench_cycles_per_cell,68.76
lbm_part,cell_area_um2,9951.05
lbm_part,core_area_um2,30184.1
lbm_part,die_area_um2,30317.1
lbm_part,excepted_endpoints,0
lbm_part,exceptions,4
lbm_part,hold_slack_ns,0.009143
lbm_part,period_ns,1
lbm_part,power_mw,58.2099
lbm_part,setup_slack_ns,0.0062
lbm_part,synth_cells,55902
lbm_part,timed_endpoints,45446
lbm_part,wire_length_um,580204
lbm_part_a1,bench_cycles_per_cell,68.76
lbm_part_a1,cell_area_um2,9951.05
lbm_part_a1,core_area_um2,30184.1
lbm_part_a1,die_area_um2,30317.1
lbm_part_a1,excepted_endpoints,0
lbm_part_a1,exceptions,4
lbm_part_a1,hold_slack_ns,0.009113
lbm_part_a1,period_ns,1
lbm_part_a1,power_mw,58.2167
lbm_part_a1,setup_slack_ns,-0.212254
lbm_part_a1,synth_cells,56073
lbm_part_a1,timed_endpoints,45450
lbm_part_a1,wire_length_um,582727
