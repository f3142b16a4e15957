name,figure,value
rqp_slice,bench_first_write_latency,10
rqp_slice,bench_ingress_permille,1000
rqp_slice,bench_ingress_permille_headroom2,511
rqp_slice,bench_ingress_permille_many_queues,1000
rqp_slice,bench_ingress_permille_many_queues_in_turn_16,1000
rqp_slice,bench_ingress_permille_many_queues_in_turn_4,1000
rqp_slice,bench_ingress_permille_many_queues_random,1000
rqp_slice,cell_area_um2,4920.09
rqp_slice,core_area_um2,11676.4
rqp_slice,die_area_um2,12177.4
rqp_slice,excepted_endpoints,0
rqp_slice,exceptions,2
rqp_slice,hold_slack_ns,0.008986
rqp_slice,period_ns,1
rqp_slice,power_mw,22.6698
rqp_slice,setup_slack_ns,0.063513
rqp_slice,synth_cells,22149
rqp_slice,timed_endpoints,36658
rqp_slice,wire_length_um,247161
rqp_top,bench_first_write_latency,10
rqp_top,bench_ingress_permille,1000
rqp_top,bench_ingress_permille_headroom2,511
rqp_top,bench_ingress_permille_many_queues,1000
rqp_top,bench_ingress_permille_many_queues_in_turn_16,1000
rqp_top,bench_ingress_permille_many_queues_in_turn_4,1000
rqp_top,bench_ingress_permille_many_queues_random,1000
rqp_top,cell_area_um2,6188.28
rqp_top,core_area_um2,35189
rqp_top,die_area_um2,85854.2
rqp_top,excepted_endpoints,336
rqp_top,exceptions,8
rqp_top,hold_slack_ns,0.009104
rqp_top,max_delays_ns,1
rqp_top,period_ns,1
rqp_top,power_mw,132.88
rqp_top,setup_slack_ns,0.038955
rqp_top,synth_cells,27305
rqp_top,timed_endpoints,49602
rqp_top,wire_length_um,1.04339e+06
rqp_top_eco,bench_first_write_latency,10
rqp_top_eco,bench_ingress_permille,1000
rqp_top_eco,bench_ingress_permille_headroom2,511
rqp_top_eco,bench_ingress_permille_many_queues,1000
rqp_top_eco,bench_ingress_permille_many_queues_in_turn_16,1000
rqp_top_eco,bench_ingress_permille_many_queues_in_turn_4,1000
rqp_top_eco,bench_ingress_permille_many_queues_random,1000
rqp_top_eco,cell_area_um2,6188.42
rqp_top_eco,core_area_um2,35189
rqp_top_eco,die_area_um2,85854.2
rqp_top_eco,excepted_endpoints,336
rqp_top_eco,exceptions,8
rqp_top_eco,hold_slack_ns,0.009104
rqp_top_eco,max_delays_ns,1
rqp_top_eco,period_ns,1
rqp_top_eco,power_mw,132.88
rqp_top_eco,setup_slack_ns,0.040534
rqp_top_eco,synth_cells,27305
rqp_top_eco,timed_endpoints,49602
rqp_top_eco,wire_length_um,1.04307e+06
