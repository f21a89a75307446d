name,figure,value
cpart_tile,bench_values_per_cycle,7.92
cpart_tile,bench_wide_values_per_cycle,7.75
cpart_tile,cell_area_um2,4987.4
cpart_tile,core_area_um2,13040.8
cpart_tile,die_area_um2,13709.5
cpart_tile,excepted_endpoints,0
cpart_tile,exceptions,2
cpart_tile,hold_slack_ns,0.006482
cpart_tile,period_ns,0.909
cpart_tile,power_mw,30.1433
cpart_tile,setup_slack_ns,0.034326
cpart_tile,synth_cells,19975
cpart_tile,timed_endpoints,37678
cpart_tile,wire_length_um,157905
