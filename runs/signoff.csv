name,figure,value
olm_slice,bench_ops_per_cycle,3.15
olm_slice,bench_release_grant_cycles,5
olm_slice,cell_area_um2,5319.95
olm_slice,core_area_um2,29760.7
olm_slice,die_area_um2,30521.2
olm_slice,die_aspect,1.39416
olm_slice,excepted_endpoints,0
olm_slice,exceptions,2
olm_slice,hold_slack_ns,0.011175
olm_slice,period_ns,1.1765
olm_slice,power_mw,76.5863
olm_slice,setup_slack_ns,0.09147
olm_slice,synth_cells,34664
olm_slice,timed_endpoints,29572
olm_slice,wire_length_um,413028
