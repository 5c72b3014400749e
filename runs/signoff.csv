name,figure,value
lbm_part,bench_cycles_per_cell,60.6
lbm_part,cell_area_um2,9955.4
lbm_part,core_area_um2,30184.1
lbm_part,die_area_um2,30317.1
lbm_part,excepted_endpoints,0
lbm_part,exceptions,4
lbm_part,hold_slack_ns,-0.003083
lbm_part,period_ns,1
lbm_part,power_mw,58.6616
lbm_part,setup_slack_ns,-0.007556
lbm_part,synth_cells,55858
lbm_part,timed_endpoints,45442
lbm_part,wire_length_um,604706
