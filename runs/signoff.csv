name,figure,value
xbar_sched,bench_credit_loop_cycles,32
xbar_sched,bench_payload_gbps,53.53
xbar_sched,cell_area_um2,3536.32
xbar_sched,core_area_um2,5059.26
xbar_sched,die_area_um2,5219.93
xbar_sched,excepted_endpoints,0
xbar_sched,exceptions,4
xbar_sched,hold_slack_ns,0.009361
xbar_sched,period_ns,0.9345
xbar_sched,power_mw,7.33079
xbar_sched,setup_slack_ns,0.035615
xbar_sched,synth_cells,25147
xbar_sched,timed_endpoints,15900
xbar_sched,wire_length_um,158073
xbar_sched.eco,bench_credit_loop_cycles,32
xbar_sched.eco,bench_payload_gbps,53.53
xbar_sched.eco,cell_area_um2,3536.32
xbar_sched.eco,core_area_um2,5059.26
xbar_sched.eco,die_area_um2,5219.93
xbar_sched.eco,excepted_endpoints,0
xbar_sched.eco,exceptions,4
xbar_sched.eco,hold_slack_ns,0.009361
xbar_sched.eco,period_ns,0.9009
xbar_sched.eco,power_mw,7.60515
xbar_sched.eco,setup_slack_ns,0.025535
xbar_sched.eco,synth_cells,25147
xbar_sched.eco,timed_endpoints,15900
xbar_sched.eco,wire_length_um,158073
xbar_slice,bench_credit_loop_cycles,32
xbar_slice,bench_payload_gbps,53.53
xbar_slice,cell_area_um2,11083.6
xbar_slice,core_area_um2,40200
xbar_slice,die_area_um2,40595.6
xbar_slice,excepted_endpoints,0
xbar_slice,exceptions,4
xbar_slice,hold_slack_ns,0.008956
xbar_slice,period_ns,0.9345
xbar_slice,power_mw,187.517
xbar_slice,setup_slack_ns,0.010591
xbar_slice,synth_cells,63878
xbar_slice,timed_endpoints,60774
xbar_slice,wire_length_um,897974
xbar_slice.eco,bench_credit_loop_cycles,32
xbar_slice.eco,bench_payload_gbps,53.53
xbar_slice.eco,cell_area_um2,11082.4
xbar_slice.eco,changed_share_pct,0.252383
xbar_slice.eco,core_area_um2,40200
xbar_slice.eco,die_area_um2,40595.6
xbar_slice.eco,excepted_endpoints,0
xbar_slice.eco,exceptions,4
xbar_slice.eco,hold_slack_ns,0.00851
xbar_slice.eco,period_ns,0.9009
xbar_slice.eco,power_mw,190.972
xbar_slice.eco,setup_slack_ns,0.014282
xbar_slice.eco,synth_cells,63878
xbar_slice.eco,timed_endpoints,60774
xbar_slice.eco,wire_length_um,897674
xbar_top,bench_credit_loop_cycles,32
xbar_top,bench_payload_gbps,53.53
xbar_top,cell_area_um2,4512.31
xbar_top,core_area_um2,239703
xbar_top,die_area_um2,241000
xbar_top,excepted_endpoints,634
xbar_top,exceptions,18
xbar_top,hold_slack_ns,0.007601
xbar_top,max_delays_ns,14.9345
xbar_top,period_ns,0.9345
xbar_top,power_mw,28.7032
xbar_top,setup_slack_ns,0.018219
xbar_top,synth_cells,19071
xbar_top,timed_endpoints,31602
xbar_top,wire_length_um,992452
xbar_top.eco,bench_credit_loop_cycles,32
xbar_top.eco,bench_payload_gbps,53.53
xbar_top.eco,cell_area_um2,4556.05
xbar_top.eco,changed_share_pct,1.86589
xbar_top.eco,core_area_um2,239703
xbar_top.eco,die_area_um2,241000
xbar_top.eco,excepted_endpoints,634
xbar_top.eco,exceptions,18
xbar_top.eco,hold_slack_ns,0.005742
xbar_top.eco,max_delays_ns,14.9009
xbar_top.eco,period_ns,0.9009
xbar_top.eco,power_mw,793.611
xbar_top.eco,setup_slack_ns,0.01549
xbar_top.eco,synth_cells,19071
xbar_top.eco,timed_endpoints,31602
xbar_top.eco,wire_length_um,992607
