name,figure,value
ceq_top,bench_cycles_per_chip,34
ceq_top,bench_workload_end_ns,237495
ceq_top,bench_workload_start_ns,28895
ceq_top,cell_area_um2,2.18046e+06
ceq_top,core_area_um2,3.88941e+06
ceq_top,die_area_um2,3.98712e+06
ceq_top,excepted_endpoints,64
ceq_top,exceptions,4
ceq_top,hold_slack_ns,0.040342
ceq_top,multicycles,3
ceq_top,period_ns,6.4516
ceq_top,power_mw,132.775
ceq_top,setup_slack_ns,0.058844
ceq_top,synth_cells,96546
ceq_top,timed_endpoints,70438
ceq_top,wire_length_um,1.00056e+07
ceq_top_lanes12,bench_cycles_per_chip,34
ceq_top_lanes12,bench_workload_end_ns,230888
ceq_top_lanes12,bench_workload_start_ns,22288
ceq_top_lanes12,cell_area_um2,1.68493e+06
ceq_top_lanes12,core_area_um2,3.35366e+06
ceq_top_lanes12,die_area_um2,3.43584e+06
ceq_top_lanes12,die_aspect,1.5891
ceq_top_lanes12,excepted_endpoints,64
ceq_top_lanes12,exceptions,4
ceq_top_lanes12,hold_slack_ns,0.061798
ceq_top_lanes12,multicycles,3
ceq_top_lanes12,period_ns,6.4516
ceq_top_lanes12,power_mw,104.079
ceq_top_lanes12,setup_slack_ns,0.226992
ceq_top_lanes12,synth_cells,76039
ceq_top_lanes12,timed_endpoints,57390
ceq_top_lanes12,wire_length_um,7.79106e+06
