name,figure,value
qm,bench_admission_cycles,12
qm,bench_enqueue_per_kcycle,1000
qm,bench_unlink_cycles,10
qm,bench_unlink_per_kcycle,1000
qm,cell_area_um2,9152.01
qm,core_area_um2,57885.9
qm,die_area_um2,58994.1
qm,excepted_endpoints,10617
qm,exceptions,22
qm,hold_slack_ns,0.006346
qm,max_delays_ns,1
qm,period_ns,1.067
qm,power_mw,198.581
qm,setup_slack_ns,0.010562
qm,synth_cells,61113
qm,timed_endpoints,37038
qm,wire_length_um,664289
qmb,bench_admission_cycles,12
qmb,bench_enqueue_per_kcycle,1000
qmb,bench_unlink_cycles,10
qmb,bench_unlink_per_kcycle,1000
qmb,cell_area_um2,2133.46
qmb,core_area_um2,6034.6
qmb,die_area_um2,6390.24
qmb,excepted_endpoints,0
qmb,exceptions,2
qmb,hold_slack_ns,0.011165
qmb,period_ns,1.067
qmb,power_mw,42.006
qmb,setup_slack_ns,0.13169
qmb,synth_cells,13613
qmb,timed_endpoints,10792
qmb,wire_length_um,84059.4
