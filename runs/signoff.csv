name,figure,value
wfe,bench_cycles,4875
wfe,bench_field_rate_pct,100
wfe,bench_narrow_1_records_per_100_cycles,100
wfe,bench_narrow_3_records_per_100_cycles,100
wfe,bench_steady_end_ns,6920.1
wfe,bench_steady_start_ns,2631
wfe,cell_area_um2,9247.12
wfe,core_area_um2,33268.4
wfe,die_area_um2,34906.7
wfe,excepted_endpoints,192
wfe,exceptions,10
wfe,hold_slack_ns,-0.006823
wfe,max_delays_ns,0.941
wfe,period_ns,0.941
wfe,power_mw,109.374
wfe,setup_slack_ns,-0.078469
wfe,synth_cells,57817
wfe,timed_endpoints,40014
wfe,wire_length_um,579491
