name,figure,value
olm_slice,bench_new_flows_per_cycle,0.588
olm_slice,bench_ops_per_cycle,3.13
olm_slice,bench_release_grant_cycles,5
olm_slice,bench_turnover_ops_per_cycle,3.07
olm_slice,cell_area_um2,5696.46
olm_slice,core_area_um2,29760.7
olm_slice,die_area_um2,30521.2
olm_slice,die_aspect,1.39416
olm_slice,excepted_endpoints,0
olm_slice,exceptions,2
olm_slice,hold_slack_ns,0.014666
olm_slice,period_ns,1.1765
olm_slice,power_mw,76.8865
olm_slice,setup_slack_ns,0.060096
olm_slice,synth_cells,36251
olm_slice,timed_endpoints,31636
olm_slice,wire_length_um,448021
olm_slice_1000,bench_new_flows_per_cycle,0.588
olm_slice_1000,bench_ops_per_cycle,3.13
olm_slice_1000,bench_release_grant_cycles,5
olm_slice_1000,bench_turnover_ops_per_cycle,3.07
olm_slice_1000,cell_area_um2,5640.19
olm_slice_1000,core_area_um2,29760.7
olm_slice_1000,die_area_um2,30521.2
olm_slice_1000,die_aspect,1.39416
olm_slice_1000,excepted_endpoints,0
olm_slice_1000,exceptions,2
olm_slice_1000,hold_slack_ns,0.01209
olm_slice_1000,period_ns,1
olm_slice_1000,power_mw,83.287
olm_slice_1000,setup_slack_ns,0.06269
olm_slice_1000,synth_cells,34460
olm_slice_1000,timed_endpoints,31636
olm_slice_1000,wire_length_um,440203
olm_slice_1_1,bench_new_flows_per_cycle,0.588
olm_slice_1_1,bench_ops_per_cycle,3.13
olm_slice_1_1,bench_release_grant_cycles,5
olm_slice_1_1,bench_turnover_ops_per_cycle,3.07
olm_slice_1_1,cell_area_um2,5699.88
olm_slice_1_1,core_area_um2,29760.7
olm_slice_1_1,die_area_um2,30521.2
olm_slice_1_1,die_aspect,1.39416
olm_slice_1_1,excepted_endpoints,0
olm_slice_1_1,exceptions,2
olm_slice_1_1,hold_slack_ns,0.014666
olm_slice_1_1,period_ns,1.1765
olm_slice_1_1,power_mw,76.9107
olm_slice_1_1,setup_slack_ns,0.060087
olm_slice_1_1,synth_cells,36044
olm_slice_1_1,timed_endpoints,31636
olm_slice_1_1,wire_length_um,453341
olm_slice_2_1,bench_new_flows_per_cycle,0.588
olm_slice_2_1,bench_ops_per_cycle,3.13
olm_slice_2_1,bench_release_grant_cycles,5
olm_slice_2_1,bench_turnover_ops_per_cycle,3.07
olm_slice_2_1,cell_area_um2,5707.37
olm_slice_2_1,core_area_um2,29760.7
olm_slice_2_1,die_area_um2,30521.2
olm_slice_2_1,die_aspect,1.39416
olm_slice_2_1,excepted_endpoints,0
olm_slice_2_1,exceptions,2
olm_slice_2_1,hold_slack_ns,0.011131
olm_slice_2_1,period_ns,1
olm_slice_2_1,power_mw,83.2375
olm_slice_2_1,setup_slack_ns,0.056671
olm_slice_2_1,synth_cells,34460
olm_slice_2_1,timed_endpoints,31636
olm_slice_2_1,wire_length_um,440633
olm_slice_2_2,bench_new_flows_per_cycle,0.588
olm_slice_2_2,bench_ops_per_cycle,3.13
olm_slice_2_2,bench_release_grant_cycles,5
olm_slice_2_2,bench_turnover_ops_per_cycle,3.07
olm_slice_2_2,cell_area_um2,5707.37
olm_slice_2_2,core_area_um2,29760.7
olm_slice_2_2,die_area_um2,30521.2
olm_slice_2_2,die_aspect,1.39416
olm_slice_2_2,excepted_endpoints,0
olm_slice_2_2,exceptions,2
olm_slice_2_2,hold_slack_ns,0.011131
olm_slice_2_2,period_ns,1
olm_slice_2_2,power_mw,83.2403
olm_slice_2_2,setup_slack_ns,0.046979
olm_slice_2_2,synth_cells,36077
olm_slice_2_2,timed_endpoints,31636
olm_slice_2_2,wire_length_um,440838
olm_slice_3_0,bench_new_flows_per_cycle,0.588
olm_slice_3_0,bench_ops_per_cycle,3.13
olm_slice_3_0,bench_release_grant_cycles,5
olm_slice_3_0,bench_turnover_ops_per_cycle,3.07
olm_slice_3_0,cell_area_um2,5921.49
olm_slice_3_0,cell_power_mw,15.7152
olm_slice_3_0,core_area_um2,29760.7
olm_slice_3_0,die_area_um2,30521.2
olm_slice_3_0,die_aspect,1.39416
olm_slice_3_0,excepted_endpoints,0
olm_slice_3_0,exceptions,2
olm_slice_3_0,hold_slack_ns,0.015472
olm_slice_3_0,period_ns,1
olm_slice_3_0,power_mw,73.6489
olm_slice_3_0,setup_slack_ns,0.06682
olm_slice_3_0,synth_cells,36474
olm_slice_3_0,timed_endpoints,31898
olm_slice_3_0,wire_length_um,467131
olm_slice_3_1,bench_new_flows_per_cycle,0.588
olm_slice_3_1,bench_ops_per_cycle,3.13
olm_slice_3_1,bench_release_grant_cycles,5
olm_slice_3_1,bench_turnover_ops_per_cycle,3.07
olm_slice_3_1,cell_area_um2,5994.8
olm_slice_3_1,cell_power_mw,16.3627
olm_slice_3_1,core_area_um2,29760.7
olm_slice_3_1,die_area_um2,30521.2
olm_slice_3_1,die_aspect,1.39416
olm_slice_3_1,excepted_endpoints,0
olm_slice_3_1,exceptions,2
olm_slice_3_1,hold_slack_ns,0.015668
olm_slice_3_1,period_ns,1
olm_slice_3_1,power_mw,74.4189
olm_slice_3_1,setup_slack_ns,0.065527
olm_slice_3_1,synth_cells,34693
olm_slice_3_1,timed_endpoints,31898
olm_slice_3_1,wire_length_um,492521
