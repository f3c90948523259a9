name,figure,value
ceq_top,bench_cycles_per_chip,34
ceq_top,bench_workload_end_ns,237495
ceq_top,bench_workload_start_ns,28895
ceq_top,cell_area_um2,2.17625e+06
ceq_top,core_area_um2,3.88941e+06
ceq_top,die_area_um2,3.98712e+06
ceq_top,excepted_endpoints,64
ceq_top,exceptions,4
ceq_top,hold_slack_ns,0.06337
ceq_top,multicycles,3
ceq_top,period_ns,6.4516
ceq_top,power_mw,133.576
ceq_top,setup_slack_ns,0.248809
ceq_top,synth_cells,96315
ceq_top,timed_endpoints,69738
ceq_top,wire_length_um,9.8637e+06
ceq_top_eco1,bench_cycles_per_chip,34
ceq_top_eco1,bench_workload_end_ns,237495
ceq_top_eco1,bench_workload_start_ns,28895
ceq_top_eco1,cell_area_um2,2.18239e+06
ceq_top_eco1,core_area_um2,3.88941e+06
ceq_top_eco1,die_area_um2,3.98712e+06
ceq_top_eco1,excepted_endpoints,64
ceq_top_eco1,exceptions,4
ceq_top_eco1,hold_slack_ns,0.063053
ceq_top_eco1,multicycles,3
ceq_top_eco1,period_ns,6.4516
ceq_top_eco1,power_mw,133.827
ceq_top_eco1,setup_slack_ns,0.248813
ceq_top_eco1,synth_cells,96784
ceq_top_eco1,timed_endpoints,69890
ceq_top_eco1,wire_length_um,1.00078e+07
