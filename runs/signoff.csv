name,figure,value
cpart,bench_values_per_cycle,7.92
cpart,bench_wide_values_per_cycle,7.75
cpart,cell_area_um2,4833.94
cpart,core_area_um2,154430
cpart,die_area_um2,154914
cpart,excepted_endpoints,308
cpart,exceptions,18
cpart,hold_slack_ns,0.008473
cpart,max_delays_ns,10.909
cpart,period_ns,0.909
cpart,power_mw,259.199
cpart,setup_slack_ns,0.029249
cpart,synth_cells,21106
cpart,timed_endpoints,38536
cpart,wire_length_um,808806
cpart_eco,bench_values_per_cycle,7.92
cpart_eco,bench_wide_values_per_cycle,7.75
cpart_eco,cell_area_um2,4924.44
cpart_eco,core_area_um2,154430
cpart_eco,die_area_um2,154914
cpart_eco,excepted_endpoints,308
cpart_eco,exceptions,18
cpart_eco,hold_slack_ns,0.009044
cpart_eco,max_delays_ns,10.909
cpart_eco,period_ns,0.909
cpart_eco,power_mw,262.172
cpart_eco,setup_slack_ns,0.018296
cpart_eco,synth_cells,21106
cpart_eco,timed_endpoints,38536
cpart_eco,wire_length_um,809027
cpart_fast,bench_values_per_cycle,7.92
cpart_fast,bench_wide_values_per_cycle,7.75
cpart_fast,cell_area_um2,4911.84
cpart_fast,core_area_um2,154430
cpart_fast,die_area_um2,154914
cpart_fast,excepted_endpoints,308
cpart_fast,exceptions,18
cpart_fast,hold_slack_ns,0.000957
cpart_fast,max_delays_ns,10.833
cpart_fast,period_ns,0.833
cpart_fast,power_mw,277.166
cpart_fast,setup_slack_ns,0.000743
cpart_fast,synth_cells,21503
cpart_fast,timed_endpoints,38544
cpart_fast,wire_length_um,811102
cpart_fix,bench_values_per_cycle,7.92
cpart_fix,bench_wide_values_per_cycle,7.75
cpart_fix,cell_area_um2,4927.7
cpart_fix,core_area_um2,154430
cpart_fix,die_area_um2,154914
cpart_fix,excepted_endpoints,308
cpart_fix,exceptions,18
cpart_fix,hold_slack_ns,0.006936
cpart_fix,max_delays_ns,10.909
cpart_fix,period_ns,0.909
cpart_fix,power_mw,262.321
cpart_fix,setup_slack_ns,0.018272
cpart_fix,synth_cells,21145
cpart_fix,timed_endpoints,38544
cpart_fix,wire_length_um,811238
cpart_metal,bench_values_per_cycle,7.92
cpart_metal,bench_wide_values_per_cycle,7.75
cpart_metal,cell_area_um2,4987.02
cpart_metal,core_area_um2,154430
cpart_metal,die_area_um2,154914
cpart_metal,excepted_endpoints,308
cpart_metal,exceptions,18
cpart_metal,hold_slack_ns,0.00718
cpart_metal,max_delays_ns,10.909
cpart_metal,period_ns,0.909
cpart_metal,power_mw,262.336
cpart_metal,setup_slack_ns,0.018272
cpart_metal,synth_cells,21116
cpart_metal,timed_endpoints,38544
cpart_metal,wire_length_um,811804
cpart_spare,bench_values_per_cycle,7.92
cpart_spare,bench_wide_values_per_cycle,7.75
cpart_spare,cell_area_um2,4987.02
cpart_spare,core_area_um2,154430
cpart_spare,die_area_um2,154914
cpart_spare,excepted_endpoints,308
cpart_spare,exceptions,18
cpart_spare,hold_slack_ns,0.007138
cpart_spare,max_delays_ns,10.909
cpart_spare,period_ns,0.909
cpart_spare,power_mw,262.335
cpart_spare,setup_slack_ns,0.018272
cpart_spare,synth_cells,21145
cpart_spare,timed_endpoints,38544
cpart_spare,wire_length_um,811611
cpart_tile,bench_values_per_cycle,7.92
cpart_tile,bench_wide_values_per_cycle,7.75
cpart_tile,cell_area_um2,4621.67
cpart_tile,core_area_um2,13040.8
cpart_tile,die_area_um2,13709.5
cpart_tile,excepted_endpoints,0
cpart_tile,exceptions,2
cpart_tile,hold_slack_ns,0.005591
cpart_tile,period_ns,0.909
cpart_tile,power_mw,30.1284
cpart_tile,setup_slack_ns,0.019167
cpart_tile,synth_cells,19975
cpart_tile,timed_endpoints,37678
cpart_tile,wire_length_um,172505
cpart_tile_eco,bench_values_per_cycle,7.92
cpart_tile_eco,bench_wide_values_per_cycle,7.75
cpart_tile_eco,cell_area_um2,4740.99
cpart_tile_eco,core_area_um2,13040.8
cpart_tile_eco,die_area_um2,13709.5
cpart_tile_eco,excepted_endpoints,0
cpart_tile_eco,exceptions,2
cpart_tile_eco,hold_slack_ns,0.010399
cpart_tile_eco,period_ns,0.909
cpart_tile_eco,power_mw,30.3777
cpart_tile_eco,setup_slack_ns,0.00755
cpart_tile_eco,synth_cells,19975
cpart_tile_eco,timed_endpoints,37678
cpart_tile_eco,wire_length_um,173941
cpart_tile_fast,bench_values_per_cycle,7.92
cpart_tile_fast,bench_wide_values_per_cycle,7.75
cpart_tile_fast,cell_area_um2,4680.47
cpart_tile_fast,core_area_um2,13040.8
cpart_tile_fast,die_area_um2,13709.5
cpart_tile_fast,excepted_endpoints,0
cpart_tile_fast,exceptions,2
cpart_tile_fast,hold_slack_ns,0.003332
cpart_tile_fast,period_ns,0.833
cpart_tile_fast,power_mw,31.9017
cpart_tile_fast,setup_slack_ns,0.021303
cpart_tile_fast,synth_cells,20153
cpart_tile_fast,timed_endpoints,37682
cpart_tile_fast,wire_length_um,170329
cpart_tile_fix,bench_values_per_cycle,7.92
cpart_tile_fix,bench_wide_values_per_cycle,7.75
cpart_tile_fix,cell_area_um2,4746.39
cpart_tile_fix,core_area_um2,13040.8
cpart_tile_fix,die_area_um2,13709.5
cpart_tile_fix,excepted_endpoints,0
cpart_tile_fix,exceptions,2
cpart_tile_fix,hold_slack_ns,0.0104
cpart_tile_fix,period_ns,0.909
cpart_tile_fix,power_mw,30.3947
cpart_tile_fix,setup_slack_ns,0.008804
cpart_tile_fix,synth_cells,19931
cpart_tile_fix,timed_endpoints,37682
cpart_tile_fix,wire_length_um,174643
cpart_tile_spare,bench_values_per_cycle,7.92
cpart_tile_spare,bench_wide_values_per_cycle,7.75
cpart_tile_spare,cell_area_um2,4815.58
cpart_tile_spare,core_area_um2,13040.8
cpart_tile_spare,die_area_um2,13709.5
cpart_tile_spare,excepted_endpoints,0
cpart_tile_spare,exceptions,2
cpart_tile_spare,hold_slack_ns,0.010305
cpart_tile_spare,period_ns,0.909
cpart_tile_spare,power_mw,30.3963
cpart_tile_spare,setup_slack_ns,0.008095
cpart_tile_spare,synth_cells,19931
cpart_tile_spare,timed_endpoints,37682
cpart_tile_spare,wire_length_um,175141
