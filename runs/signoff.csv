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
cbus_compact,bench_cmd_latency_half,6
cbus_compact,bench_cmd_per_cycle,1.75
cbus_compact,bench_push_per_cycle,1.75
cbus_compact,cell_area_um2,467676
cbus_compact,core_area_um2,3.98046e+06
cbus_compact,die_area_um2,4.07044e+06
cbus_compact,excepted_endpoints,1364
cbus_compact,exceptions,12
cbus_compact,hold_slack_ns,0.110536
cbus_compact,max_delays_ns,16
cbus_compact,period_ns,12
cbus_compact,power_mw,97.5334
cbus_compact,setup_slack_ns,0.499935
cbus_compact,synth_cells,25204
cbus_compact,timed_endpoints,48418
cbus_compact,wire_length_um,3.17375e+06
cbus_eco1,bench_cmd_latency_half,6
cbus_eco1,bench_cmd_per_cycle,1.75
cbus_eco1,bench_push_per_cycle,1.75
cbus_eco1,cell_area_um2,463149
cbus_eco1,core_area_um2,4.98587e+06
cbus_eco1,die_area_um2,5.08897e+06
cbus_eco1,excepted_endpoints,1362
cbus_eco1,exceptions,10
cbus_eco1,hold_slack_ns,0.085658
cbus_eco1,max_delays_ns,12
cbus_eco1,period_ns,12
cbus_eco1,power_mw,97.596
cbus_eco1,setup_slack_ns,1.02926
cbus_eco1,synth_cells,25752
cbus_eco1,timed_endpoints,48418
cbus_eco1,wire_length_um,3.11539e+06
cbus_eco2,bench_cmd_latency_half,6
cbus_eco2,bench_cmd_per_cycle,1.75
cbus_eco2,bench_push_per_cycle,1.75
cbus_eco2,cell_area_um2,466165
cbus_eco2,core_area_um2,4.98587e+06
cbus_eco2,die_area_um2,5.08897e+06
cbus_eco2,excepted_endpoints,1364
cbus_eco2,exceptions,12
cbus_eco2,hold_slack_ns,0.075203
cbus_eco2,max_delays_ns,16
cbus_eco2,period_ns,12
cbus_eco2,power_mw,97.1983
cbus_eco2,setup_slack_ns,0.639738
cbus_eco2,synth_cells,25204
cbus_eco2,timed_endpoints,48418
cbus_eco2,wire_length_um,3.11808e+06
cbus_grade91,bench_cmd_latency_half,6
cbus_grade91,bench_cmd_per_cycle,1.75
cbus_grade91,bench_push_per_cycle,1.75
cbus_grade91,cell_area_um2,462462
cbus_grade91,core_area_um2,4.98587e+06
cbus_grade91,die_area_um2,5.08897e+06
cbus_grade91,excepted_endpoints,1364
cbus_grade91,exceptions,12
cbus_grade91,hold_slack_ns,0.09592
cbus_grade91,max_delays_ns,15
cbus_grade91,period_ns,11
cbus_grade91,power_mw,101.409
cbus_grade91,setup_slack_ns,0.227712
cbus_grade91,synth_cells,25170
cbus_grade91,timed_endpoints,48418
cbus_grade91,wire_length_um,3.09672e+06
cbus_lp,bench_cmd_latency_half,6
cbus_lp,bench_cmd_per_cycle,1.75
cbus_lp,bench_push_per_cycle,1.75
cbus_lp,cell_area_um2,474037
cbus_lp,core_area_um2,4.98587e+06
cbus_lp,die_area_um2,5.08897e+06
cbus_lp,excepted_endpoints,1364
cbus_lp,exceptions,12
cbus_lp,hold_slack_ns,0.101767
cbus_lp,max_delays_ns,16
cbus_lp,period_ns,12
cbus_lp,power_mw,78.2673
cbus_lp,setup_slack_ns,0.49284
cbus_lp,synth_cells,25301
cbus_lp,timed_endpoints,49246
cbus_lp,wire_length_um,3.21532e+06
