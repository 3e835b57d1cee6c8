name,figure,value
coua_eqa,bench_commit_edges_max,3
coua_eqa,bench_cycles,133
coua_eqa,bench_iterations,16
coua_eqa,bench_snapshot_cycles,133
coua_eqa,bench_trigger_to_row0_cycles,1
coua_eqa,cell_area_um2,7732.07
coua_eqa,core_area_um2,18374.4
coua_eqa,die_area_um2,18790.8
coua_eqa,excepted_endpoints,818
coua_eqa,exceptions,30
coua_eqa,hold_slack_ns,0.00578
coua_eqa,max_delays_ns,1.2411
coua_eqa,period_ns,0.9411
coua_eqa,power_mw,88.8466
coua_eqa,setup_slack_ns,0.063177
coua_eqa,synth_cells,42481
coua_eqa,timed_endpoints,41547
coua_eqa,wire_length_um,371635
coua_eqa_1g25,bench_commit_edges_max,3
coua_eqa_1g25,bench_cycles,133
coua_eqa_1g25,bench_iterations,16
coua_eqa_1g25,bench_snapshot_cycles,133
coua_eqa_1g25,bench_trigger_to_row0_cycles,1
coua_eqa_1g25,cell_area_um2,7689.04
coua_eqa_1g25,core_area_um2,18374.4
coua_eqa_1g25,die_area_um2,18790.8
coua_eqa_1g25,excepted_endpoints,818
coua_eqa_1g25,exceptions,30
coua_eqa_1g25,hold_slack_ns,0.005941
coua_eqa_1g25,max_delays_ns,1.1
coua_eqa_1g25,period_ns,0.8
coua_eqa_1g25,power_mw,95.2944
coua_eqa_1g25,setup_slack_ns,0.061717
coua_eqa_1g25,synth_cells,42350
coua_eqa_1g25,timed_endpoints,41595
coua_eqa_1g25,wire_length_um,383482
coua_eqa_clamp_count,bench_commit_edges_max,3
coua_eqa_clamp_count,bench_cycles,133
coua_eqa_clamp_count,bench_iterations,16
coua_eqa_clamp_count,bench_snapshot_cycles,133
coua_eqa_clamp_count,bench_trigger_to_row0_cycles,1
coua_eqa_clamp_count,cell_area_um2,7744.53
coua_eqa_clamp_count,core_area_um2,18374.4
coua_eqa_clamp_count,die_area_um2,18790.8
coua_eqa_clamp_count,excepted_endpoints,818
coua_eqa_clamp_count,exceptions,30
coua_eqa_clamp_count,hold_slack_ns,0.005852
coua_eqa_clamp_count,max_delays_ns,1.2411
coua_eqa_clamp_count,period_ns,0.9411
coua_eqa_clamp_count,power_mw,88.8848
coua_eqa_clamp_count,setup_slack_ns,0.061058
coua_eqa_clamp_count,synth_cells,42545
coua_eqa_clamp_count,timed_endpoints,41595
coua_eqa_clamp_count,wire_length_um,378072
coua_eqa_clamp_irq,bench_commit_edges_max,3
coua_eqa_clamp_irq,bench_cycles,133
coua_eqa_clamp_irq,bench_iterations,16
coua_eqa_clamp_irq,bench_snapshot_cycles,133
coua_eqa_clamp_irq,bench_trigger_to_row0_cycles,1
coua_eqa_clamp_irq,cell_area_um2,7920.47
coua_eqa_clamp_irq,core_area_um2,18374.4
coua_eqa_clamp_irq,die_area_um2,18790.8
coua_eqa_clamp_irq,excepted_endpoints,818
coua_eqa_clamp_irq,exceptions,30
coua_eqa_clamp_irq,hold_slack_ns,0.005111
coua_eqa_clamp_irq,max_delays_ns,1.2411
coua_eqa_clamp_irq,period_ns,0.9411
coua_eqa_clamp_irq,power_mw,88.8888
coua_eqa_clamp_irq,setup_slack_ns,0.046024
coua_eqa_clamp_irq,synth_cells,42495
coua_eqa_clamp_irq,timed_endpoints,41603
coua_eqa_clamp_irq,wire_length_um,381684
coua_eqa_lp,bench_commit_edges_max,3
coua_eqa_lp,bench_cycles,133
coua_eqa_lp,bench_iterations,16
coua_eqa_lp,bench_snapshot_cycles,133
coua_eqa_lp,bench_trigger_to_row0_cycles,1
coua_eqa_lp,cell_area_um2,7904.66
coua_eqa_lp,core_area_um2,18374.4
coua_eqa_lp,die_area_um2,18790.8
coua_eqa_lp,excepted_endpoints,818
coua_eqa_lp,exceptions,30
coua_eqa_lp,hold_slack_ns,0.004713
coua_eqa_lp,max_delays_ns,1.2411
coua_eqa_lp,period_ns,0.9411
coua_eqa_lp,power_mw,55.1469
coua_eqa_lp,setup_slack_ns,0.057632
coua_eqa_lp,synth_cells,42545
coua_eqa_lp,timed_endpoints,41643
coua_eqa_lp,wire_length_um,377908
coua_eqa_spare,bench_commit_edges_max,3
coua_eqa_spare,bench_cycles,133
coua_eqa_spare,bench_iterations,16
coua_eqa_spare,bench_snapshot_cycles,133
coua_eqa_spare,bench_trigger_to_row0_cycles,1
coua_eqa_spare,cell_area_um2,7920.47
coua_eqa_spare,core_area_um2,18374.4
coua_eqa_spare,die_area_um2,18790.8
coua_eqa_spare,excepted_endpoints,818
coua_eqa_spare,exceptions,30
coua_eqa_spare,hold_slack_ns,0.005188
coua_eqa_spare,max_delays_ns,1.2411
coua_eqa_spare,period_ns,0.9411
coua_eqa_spare,power_mw,88.8863
coua_eqa_spare,setup_slack_ns,0.045905
coua_eqa_spare,synth_cells,42545
coua_eqa_spare,timed_endpoints,41595
coua_eqa_spare,wire_length_um,381274
