name,figure,value
cle_part,bench_halflag_db_x100,-383
cle_part,bench_symbol_cycles,39177
cle_part,bench_workload_end_ns,232888
cle_part,bench_workload_start_ns,198644
cle_part,cell_area_um2,13983.5
cle_part,core_area_um2,29549.3
cle_part,die_area_um2,30296.7
cle_part,excepted_endpoints,16
cle_part,exceptions,6
cle_part,hold_slack_ns,0.004187
cle_part,max_delays_ns,0.70765
cle_part,period_ns,0.70765
cle_part,power_mw,45.5613
cle_part,setup_slack_ns,0.01499
cle_part,synth_cells,72701
cle_part,timed_endpoints,93362
cle_part,wire_length_um,336051
cle_top,bench_halflag_db_x100,-383
cle_top,bench_symbol_cycles,39177
cle_top,bench_workload_end_ns,232888
cle_top,bench_workload_start_ns,198644
cle_top,cell_area_um2,11437.6
cle_top,core_area_um2,216511
cle_top,die_area_um2,216678
cle_top,excepted_endpoints,948
cle_top,exceptions,30
cle_top,hold_slack_ns,0.010634
cle_top,max_delays_ns,10.7076
cle_top,period_ns,8.138
cle_top,power_mw,260.04
cle_top,setup_slack_ns,0.027566
cle_top,synth_cells,47982
cle_top,timed_endpoints,64954
cle_top,wire_length_um,764320
cle_top_eco1,bench_halflag_db_x100,-383
cle_top_eco1,bench_symbol_cycles,39177
cle_top_eco1,bench_workload_end_ns,232888
cle_top_eco1,bench_workload_start_ns,198644
cle_top_eco1,cell_area_um2,11645.5
cle_top_eco1,core_area_um2,216511
cle_top_eco1,die_area_um2,216678
cle_top_eco1,excepted_endpoints,948
cle_top_eco1,exceptions,28
cle_top_eco1,hold_slack_ns,0.011766
cle_top_eco1,max_delays_ns,10.7076
cle_top_eco1,period_ns,8.138
cle_top_eco1,power_mw,276.677
cle_top_eco1,setup_slack_ns,0.02561
cle_top_eco1,synth_cells,61413
cle_top_eco1,timed_endpoints,64617
cle_top_eco1,wire_length_um,815067
cle_top_eco2,bench_halflag_db_x100,-383
cle_top_eco2,bench_symbol_cycles,39177
cle_top_eco2,bench_workload_end_ns,232888
cle_top_eco2,bench_workload_start_ns,198644
cle_top_eco2,cell_area_um2,11437.6
cle_top_eco2,core_area_um2,216511
cle_top_eco2,die_area_um2,216678
cle_top_eco2,excepted_endpoints,948
cle_top_eco2,exceptions,28
cle_top_eco2,hold_slack_ns,0.010632
cle_top_eco2,max_delays_ns,10.7076
cle_top_eco2,period_ns,8.138
cle_top_eco2,power_mw,260.041
cle_top_eco2,setup_slack_ns,0.027549
cle_top_eco2,synth_cells,47485
cle_top_eco2,timed_endpoints,64954
cle_top_eco2,wire_length_um,764807
cle_top_eco3,bench_halflag_db_x100,-383
cle_top_eco3,bench_symbol_cycles,39177
cle_top_eco3,bench_workload_end_ns,232888
cle_top_eco3,bench_workload_start_ns,198644
cle_top_eco3,cell_area_um2,11437.6
cle_top_eco3,core_area_um2,216511
cle_top_eco3,die_area_um2,216678
cle_top_eco3,excepted_endpoints,928
cle_top_eco3,exceptions,30
cle_top_eco3,hold_slack_ns,0.010632
cle_top_eco3,max_delays_ns,10.7076
cle_top_eco3,period_ns,8.138
cle_top_eco3,power_mw,260.041
cle_top_eco3,setup_slack_ns,0.010567
cle_top_eco3,synth_cells,48044
cle_top_eco3,timed_endpoints,64958
cle_top_eco3,wire_length_um,765108
