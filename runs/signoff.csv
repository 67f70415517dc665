name,figure,value
mre_slice,bench_cycles,14990
mre_slice,bench_egress_gbps,460.8
mre_slice,bench_idle_end_ns,23081.6
mre_slice,bench_idle_start_ns,9749.6
mre_slice,bench_ingress_gbps,460.8
mre_slice,bench_lone_cell_latency_cycles,16
mre_slice,bench_workload_end_ns,13909.2
mre_slice,bench_workload_start_ns,9465.2
mre_slice,cell_area_um2,7132.97
mre_slice,core_area_um2,42719.4
mre_slice,die_area_um2,43635.4
mre_slice,excepted_endpoints,328
mre_slice,exceptions,10
mre_slice,hold_slack_ns,0.012558
mre_slice,max_delays_ns,11.111
mre_slice,period_ns,1.111
mre_slice,power_mw,87.4302
mre_slice,setup_slack_ns,0.11213
mre_slice,synth_cells,34397
mre_slice,timed_endpoints,32862
mre_slice,wire_length_um,691633
mre_slice_1g,bench_cycles,15764
mre_slice_1g,bench_egress_gbps,512
mre_slice_1g,bench_idle_end_ns,21705.5
mre_slice_1g,bench_idle_start_ns,9705.5
mre_slice_1g,bench_ingress_gbps,512
mre_slice_1g,bench_lone_cell_latency_cycles,16
mre_slice_1g,bench_workload_end_ns,13123.5
mre_slice_1g,bench_workload_start_ns,9124.3
mre_slice_1g,cell_area_um2,7468.43
mre_slice_1g,core_area_um2,42719.4
mre_slice_1g,die_area_um2,43635.4
mre_slice_1g,excepted_endpoints,328
mre_slice_1g,exceptions,10
mre_slice_1g,hold_slack_ns,0.013807
mre_slice_1g,max_delays_ns,11
mre_slice_1g,period_ns,1
mre_slice_1g,power_mw,97.1195
mre_slice_1g,setup_slack_ns,0.040287
mre_slice_1g,synth_cells,34446
mre_slice_1g,timed_endpoints,32866
mre_slice_1g,wire_length_um,723997
mre_slice_1g_eco2,bench_cycles,15764
mre_slice_1g_eco2,bench_egress_gbps,512
mre_slice_1g_eco2,bench_idle_end_ns,21849.5
mre_slice_1g_eco2,bench_idle_start_ns,9849.5
mre_slice_1g_eco2,bench_ingress_gbps,512
mre_slice_1g_eco2,bench_lone_cell_latency_cycles,16
mre_slice_1g_eco2,bench_workload_end_ns,13123.5
mre_slice_1g_eco2,bench_workload_start_ns,9124.3
mre_slice_1g_eco2,cell_area_um2,7628.81
mre_slice_1g_eco2,core_area_um2,42719.4
mre_slice_1g_eco2,die_area_um2,43635.4
mre_slice_1g_eco2,excepted_endpoints,328
mre_slice_1g_eco2,exceptions,10
mre_slice_1g_eco2,hold_slack_ns,0.01003
mre_slice_1g_eco2,max_delays_ns,11
mre_slice_1g_eco2,period_ns,1
mre_slice_1g_eco2,power_mw,95.8255
mre_slice_1g_eco2,setup_slack_ns,0.03199
mre_slice_1g_eco2,synth_cells,34525
mre_slice_1g_eco2,timed_endpoints,32870
mre_slice_1g_eco2,wire_length_um,721232
mre_slice_1g_fix,bench_cycles,15764
mre_slice_1g_fix,bench_egress_gbps,512
mre_slice_1g_fix,bench_idle_end_ns,21849.5
mre_slice_1g_fix,bench_idle_start_ns,9849.5
mre_slice_1g_fix,bench_ingress_gbps,512
mre_slice_1g_fix,bench_lone_cell_latency_cycles,16
mre_slice_1g_fix,bench_workload_end_ns,13123.5
mre_slice_1g_fix,bench_workload_start_ns,9124.3
mre_slice_1g_fix,cell_area_um2,7758.15
mre_slice_1g_fix,core_area_um2,42719.4
mre_slice_1g_fix,die_area_um2,43635.4
mre_slice_1g_fix,excepted_endpoints,328
mre_slice_1g_fix,exceptions,10
mre_slice_1g_fix,hold_slack_ns,0.013409
mre_slice_1g_fix,max_delays_ns,11
mre_slice_1g_fix,period_ns,1
mre_slice_1g_fix,power_mw,95.9794
mre_slice_1g_fix,setup_slack_ns,0.038774
mre_slice_1g_fix,synth_cells,34951
mre_slice_1g_fix,timed_endpoints,33302
mre_slice_1g_fix,wire_length_um,725757
mre_slice_1g_lp,bench_cycles,15764
mre_slice_1g_lp,bench_egress_gbps,512
mre_slice_1g_lp,bench_idle_end_ns,21705.5
mre_slice_1g_lp,bench_idle_start_ns,9705.5
mre_slice_1g_lp,bench_ingress_gbps,512
mre_slice_1g_lp,bench_lone_cell_latency_cycles,16
mre_slice_1g_lp,bench_workload_end_ns,13123.5
mre_slice_1g_lp,bench_workload_start_ns,9124.3
mre_slice_1g_lp,cell_area_um2,7489.64
mre_slice_1g_lp,core_area_um2,42719.4
mre_slice_1g_lp,die_area_um2,43635.4
mre_slice_1g_lp,excepted_endpoints,328
mre_slice_1g_lp,exceptions,10
mre_slice_1g_lp,hold_slack_ns,0.013446
mre_slice_1g_lp,max_delays_ns,11
mre_slice_1g_lp,period_ns,1
mre_slice_1g_lp,power_mw,95.7323
mre_slice_1g_lp,setup_slack_ns,0.046273
mre_slice_1g_lp,synth_cells,34520
mre_slice_1g_lp,timed_endpoints,32866
mre_slice_1g_lp,wire_length_um,709708
mre_slice_1g_sp,bench_cycles,15764
mre_slice_1g_sp,bench_egress_gbps,512
mre_slice_1g_sp,bench_idle_end_ns,21705.5
mre_slice_1g_sp,bench_idle_start_ns,9705.5
mre_slice_1g_sp,bench_ingress_gbps,512
mre_slice_1g_sp,bench_lone_cell_latency_cycles,16
mre_slice_1g_sp,bench_workload_end_ns,13123.5
mre_slice_1g_sp,bench_workload_start_ns,9124.3
mre_slice_1g_sp,cell_area_um2,7628.81
mre_slice_1g_sp,core_area_um2,42719.4
mre_slice_1g_sp,die_area_um2,43635.4
mre_slice_1g_sp,excepted_endpoints,328
mre_slice_1g_sp,exceptions,10
mre_slice_1g_sp,hold_slack_ns,0.012869
mre_slice_1g_sp,max_delays_ns,11
mre_slice_1g_sp,period_ns,1
mre_slice_1g_sp,power_mw,95.8227
mre_slice_1g_sp,setup_slack_ns,0.036961
mre_slice_1g_sp,synth_cells,34520
mre_slice_1g_sp,timed_endpoints,32866
mre_slice_1g_sp,wire_length_um,720592
mre_slice_eco1,bench_cycles,14990
mre_slice_eco1,bench_egress_gbps,460.8
mre_slice_eco1,bench_idle_end_ns,23081.6
mre_slice_eco1,bench_idle_start_ns,9749.6
mre_slice_eco1,bench_ingress_gbps,460.8
mre_slice_eco1,bench_lone_cell_latency_cycles,16
mre_slice_eco1,bench_workload_end_ns,13909.2
mre_slice_eco1,bench_workload_start_ns,9465.2
mre_slice_eco1,cell_area_um2,7140.39
mre_slice_eco1,core_area_um2,42719.4
mre_slice_eco1,die_area_um2,43635.4
mre_slice_eco1,excepted_endpoints,328
mre_slice_eco1,exceptions,10
mre_slice_eco1,hold_slack_ns,0.012558
mre_slice_eco1,max_delays_ns,11.111
mre_slice_eco1,period_ns,1.111
mre_slice_eco1,power_mw,87.4321
mre_slice_eco1,setup_slack_ns,0.114293
mre_slice_eco1,synth_cells,34419
mre_slice_eco1,timed_endpoints,32866
mre_slice_eco1,wire_length_um,692247
mre_slice_eco2,bench_cycles,14990
mre_slice_eco2,bench_egress_gbps,460.8
mre_slice_eco2,bench_idle_end_ns,23208.2
mre_slice_eco2,bench_idle_start_ns,9876.2
mre_slice_eco2,bench_ingress_gbps,460.8
mre_slice_eco2,bench_lone_cell_latency_cycles,16
mre_slice_eco2,bench_workload_end_ns,13909.2
mre_slice_eco2,bench_workload_start_ns,9465.2
mre_slice_eco2,cell_area_um2,7333.01
mre_slice_eco2,core_area_um2,42719.4
mre_slice_eco2,die_area_um2,43635.4
mre_slice_eco2,excepted_endpoints,328
mre_slice_eco2,exceptions,10
mre_slice_eco2,hold_slack_ns,0.006905
mre_slice_eco2,max_delays_ns,11.111
mre_slice_eco2,period_ns,1.111
mre_slice_eco2,power_mw,86.7938
mre_slice_eco2,setup_slack_ns,0.059406
mre_slice_eco2,synth_cells,34296
mre_slice_eco2,timed_endpoints,32870
mre_slice_eco2,wire_length_um,697181
mre_slice_fix,bench_cycles,14990
mre_slice_fix,bench_egress_gbps,460.8
mre_slice_fix,bench_idle_end_ns,23208.2
mre_slice_fix,bench_idle_start_ns,9876.2
mre_slice_fix,bench_ingress_gbps,460.8
mre_slice_fix,bench_lone_cell_latency_cycles,16
mre_slice_fix,bench_workload_end_ns,13909.2
mre_slice_fix,bench_workload_start_ns,9465.2
mre_slice_fix,cell_area_um2,7762.96
mre_slice_fix,core_area_um2,42719.4
mre_slice_fix,die_area_um2,43635.4
mre_slice_fix,excepted_endpoints,328
mre_slice_fix,exceptions,10
mre_slice_fix,hold_slack_ns,0.013109
mre_slice_fix,max_delays_ns,11.111
mre_slice_fix,period_ns,1.111
mre_slice_fix,power_mw,87.3466
mre_slice_fix,setup_slack_ns,0.070173
mre_slice_fix,synth_cells,35071
mre_slice_fix,timed_endpoints,33302
mre_slice_fix,wire_length_um,706581
mre_slice_lp,bench_cycles,14990
mre_slice_lp,bench_egress_gbps,460.8
mre_slice_lp,bench_idle_end_ns,23081.6
mre_slice_lp,bench_idle_start_ns,9749.6
mre_slice_lp,bench_ingress_gbps,460.8
mre_slice_lp,bench_lone_cell_latency_cycles,16
mre_slice_lp,bench_workload_end_ns,13909.2
mre_slice_lp,bench_workload_start_ns,9465.2
mre_slice_lp,cell_area_um2,7140.39
mre_slice_lp,core_area_um2,42719.4
mre_slice_lp,die_area_um2,43635.4
mre_slice_lp,excepted_endpoints,328
mre_slice_lp,exceptions,10
mre_slice_lp,hold_slack_ns,0.013229
mre_slice_lp,max_delays_ns,11.111
mre_slice_lp,period_ns,1.111
mre_slice_lp,power_mw,86.9541
mre_slice_lp,setup_slack_ns,0.067454
mre_slice_lp,synth_cells,34419
mre_slice_lp,timed_endpoints,32866
mre_slice_lp,wire_length_um,692247
mre_slice_sp,bench_cycles,14990
mre_slice_sp,bench_egress_gbps,460.8
mre_slice_sp,bench_idle_end_ns,23081.6
mre_slice_sp,bench_idle_start_ns,9749.6
mre_slice_sp,bench_ingress_gbps,460.8
mre_slice_sp,bench_lone_cell_latency_cycles,16
mre_slice_sp,bench_workload_end_ns,13909.2
mre_slice_sp,bench_workload_start_ns,9465.2
mre_slice_sp,cell_area_um2,7333.01
mre_slice_sp,core_area_um2,42719.4
mre_slice_sp,die_area_um2,43635.4
mre_slice_sp,excepted_endpoints,328
mre_slice_sp,exceptions,10
mre_slice_sp,hold_slack_ns,0.012942
mre_slice_sp,max_delays_ns,11.111
mre_slice_sp,period_ns,1.111
mre_slice_sp,power_mw,86.7912
mre_slice_sp,setup_slack_ns,0.064793
mre_slice_sp,synth_cells,34371
mre_slice_sp,timed_endpoints,32866
mre_slice_sp,wire_length_um,696374
