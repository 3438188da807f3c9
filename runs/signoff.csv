name,figure,value
column_group,bench_cycles,8261
column_group,bench_joined_pct,31.5
column_group,bench_record_rate_pct,100
column_group,bench_word_rate_pct,100
column_group,cell_area_um2,42618.4
column_group,core_area_um2,290258
column_group,die_area_um2,303000
column_group,excepted_endpoints,0
column_group,exceptions,4
column_group,hold_slack_ns,0.062523
column_group,period_ns,12.5
column_group,power_mw,13.4094
column_group,setup_slack_ns,0.448673
column_group,synth_cells,2571
column_group,timed_endpoints,3400
column_group,wire_length_um,191517
