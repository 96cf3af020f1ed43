name,figure,value
sas_ecm,bench_open_cycles,11
sas_ecm,bench_pairs_per_cycle,16
sas_ecm,cell_area_um2,804679
sas_ecm,core_area_um2,4.72917e+06
sas_ecm,die_area_um2,4.82765e+06
sas_ecm,excepted_endpoints,12
sas_ecm,exceptions,8
sas_ecm,hold_slack_ns,0.133841
sas_ecm,max_delays_ns,26
sas_ecm,period_ns,12.5
sas_ecm,power_mw,155.659
sas_ecm,setup_slack_ns,0.356712
sas_ecm,synth_cells,58844
sas_ecm,timed_endpoints,46169
sas_ecm,wire_length_um,9.57257e+06
sas_ecm_rev1,bench_open_cycles,11
sas_ecm_rev1,bench_pairs_per_cycle,16
sas_ecm_rev1,cell_area_um2,739011
sas_ecm_rev1,core_area_um2,4.72917e+06
sas_ecm_rev1,die_area_um2,4.82765e+06
sas_ecm_rev1,excepted_endpoints,1800
sas_ecm_rev1,exceptions,8
sas_ecm_rev1,hold_slack_ns,0.130843
sas_ecm_rev1,max_delays_ns,26
sas_ecm_rev1,period_ns,12.5
sas_ecm_rev1,power_mw,142.823
sas_ecm_rev1,setup_slack_ns,0.25284
sas_ecm_rev1,synth_cells,55383
sas_ecm_rev1,timed_endpoints,46169
sas_ecm_rev1,wire_length_um,8.82293e+06
