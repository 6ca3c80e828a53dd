name,figure,value
wfe,bench_cycles,4875
wfe,bench_field_rate_pct,100
wfe,bench_narrow_1_records_per_100_cycles,100
wfe,bench_narrow_3_records_per_100_cycles,100
wfe,bench_steady_end_ns,6920.1
wfe,bench_steady_start_ns,2631
wfe,cell_area_um2,9480.51
wfe,core_area_um2,33268.4
wfe,die_area_um2,34906.7
wfe,excepted_endpoints,188
wfe,exceptions,11
wfe,hold_slack_ns,-0.007066
wfe,max_delays_ns,0.941
wfe,period_ns,0.941
wfe,power_mw,110.18
wfe,setup_slack_ns,-0.004361
wfe,synth_cells,58732
wfe,timed_endpoints,40607
wfe,wire_length_um,588722
wfe_zvo,bench_base_cycles,4875
wfe_zvo,bench_base_field_rate_pct,100
wfe_zvo,bench_base_steady_end_ns,6920.1
wfe_zvo,bench_base_steady_start_ns,2631
wfe_zvo,bench_cycles,4875
wfe_zvo,bench_field_rate_pct,100
wfe_zvo,bench_narrow_1_records_per_100_cycles,100
wfe_zvo,bench_narrow_3_records_per_100_cycles,100
wfe_zvo,bench_steady_end_ns,12059.9
wfe_zvo,bench_steady_start_ns,7770.8
wfe_zvo,cell_area_um2,9491.84
wfe_zvo,core_area_um2,33268.4
wfe_zvo,die_area_um2,34906.7
wfe_zvo,eco_cells,105
wfe_zvo,excepted_endpoints,188
wfe_zvo,exceptions,11
wfe_zvo,hold_slack_ns,-0.007585
wfe_zvo,max_delays_ns,0.941
wfe_zvo,period_ns,0.941
wfe_zvo,power_mw,112.121
wfe_zvo,setup_slack_ns,-0.004363
wfe_zvo,synth_cells,58494
wfe_zvo,timed_endpoints,40611
wfe_zvo,wire_length_um,589777
