name,figure,value
column_group,bench_cycles,8261
column_group,bench_joined_pct,33.5
column_group,bench_record_rate_pct,100
column_group,bench_word_rate_pct,100
column_group,cell_area_um2,47616.9
column_group,core_area_um2,290258
column_group,die_area_um2,303000
column_group,excepted_endpoints,0
column_group,exceptions,4
column_group,hold_slack_ns,0.082931
column_group,period_ns,12.5
column_group,power_mw,13.4687
column_group,setup_slack_ns,0.878822
column_group,synth_cells,2571
column_group,timed_endpoints,3400
column_group,wire_length_um,206592
pixel_periphery,bench_cycles,8261
pixel_periphery,bench_joined_pct,33.5
pixel_periphery,bench_record_rate_pct,100
pixel_periphery,bench_word_rate_pct,100
pixel_periphery,cell_area_um2,914102
pixel_periphery,core_area_um2,6.1497e+06
pixel_periphery,die_area_um2,6.1774e+06
pixel_periphery,excepted_endpoints,4212
pixel_periphery,exceptions,6
pixel_periphery,hold_slack_ns,0.041294
pixel_periphery,max_delays_ns,12.5
pixel_periphery,period_ns,12.5
pixel_periphery,power_mw,152.556
pixel_periphery,setup_slack_ns,0.780672
pixel_periphery,synth_cells,44501
pixel_periphery,timed_endpoints,46070
pixel_periphery,wire_length_um,5.34945e+06
