name,figure,value
lbm_part,bench_cycles_per_cell,60.6
lbm_part,cell_area_um2,9896.82
lbm_part,core_area_um2,30184.1
lbm_part,die_area_um2,30317.1
lbm_part,excepted_endpoints,0
lbm_part,exceptions,4
lbm_part,hold_slack_ns,-0.059319
lbm_part,period_ns,1
lbm_part,power_mw,57.9585
lbm_part,setup_slack_ns,-0.067958
lbm_part,synth_cells,55994
lbm_part,timed_endpoints,45446
lbm_part,wire_length_um,604886
