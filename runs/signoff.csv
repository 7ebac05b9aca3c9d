name,figure,value
qm_bank,bench_deq_latency_cycles,8
qm_bank,bench_deq_per_kcycle,3942
qm_bank,bench_enq_per_kcycle,3999
qm_bank,bench_idle_end_ns,15722
qm_bank,bench_idle_start_ns,12722
qm_bank,bench_load_end_ns,11542
qm_bank,bench_load_start_ns,1542
qm_bank,bench_mbist_cycles,2619
qm_bank,cell_area_um2,4213.14
qm_bank,core_area_um2,12151.3
qm_bank,die_area_um2,12632.8
qm_bank,excepted_endpoints,0
qm_bank,exceptions,8
qm_bank,hold_slack_ns,0.005601
qm_bank,period_ns,1
qm_bank,power_mw,38.2551
qm_bank,setup_slack_ns,0.005018
qm_bank,synth_cells,24811
qm_bank,timed_endpoints,33416
qm_bank,wire_length_um,238504
revati_qm,bench_deq_latency_cycles,8
revati_qm,bench_deq_per_kcycle,3942
revati_qm,bench_enq_per_kcycle,3999
revati_qm,bench_idle_end_ns,15722
revati_qm,bench_idle_start_ns,12722
revati_qm,bench_load_end_ns,11542
revati_qm,bench_load_start_ns,1542
revati_qm,bench_mbist_cycles,2619
revati_qm,cell_area_um2,6028.54
revati_qm,core_area_um2,66815.1
revati_qm,die_area_um2,67942.3
revati_qm,excepted_endpoints,14840
revati_qm,exceptions,18
revati_qm,hold_slack_ns,0.008025
revati_qm,max_delays_ns,1
revati_qm,period_ns,1
revati_qm,power_mw,174.543
revati_qm,setup_slack_ns,-0.007119
revati_qm,synth_cells,36215
revati_qm,timed_endpoints,41933
revati_qm,wire_length_um,469875
