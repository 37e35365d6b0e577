name,figure,value
cbus,bench_cmd_latency_half,6
cbus,bench_cmd_per_cycle,1.75
cbus,bench_push_per_cycle,1.75
cbus,cell_area_um2,463149
cbus,core_area_um2,4.98587e+06
cbus,die_area_um2,5.08897e+06
cbus,excepted_endpoints,1362
cbus,exceptions,10
cbus,hold_slack_ns,0.085658
cbus,max_delays_ns,12
cbus,period_ns,12
cbus,power_mw,98.5739
cbus,setup_slack_ns,1.03025
cbus,synth_cells,24622
cbus,timed_endpoints,48418
cbus,wire_length_um,3.11243e+06
