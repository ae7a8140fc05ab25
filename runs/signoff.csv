name,figure,value
esc_engine,bench_doc_interval,6.809
esc_engine,bench_load_ns,53901
esc_engine,bench_threshold_reach,238
esc_engine,bench_workload_from_ns,54590
esc_engine,bench_workload_to_ns,56766
esc_engine,cell_area_um2,5280.12
esc_engine,core_area_um2,24193.9
esc_engine,die_area_um2,24193.9
esc_engine,excepted_endpoints,5282
esc_engine,exceptions,5
esc_engine,hold_slack_ns,0.014781
esc_engine,max_delays_ns,11
esc_engine,period_ns,1
esc_engine,power_mw,35.3955
esc_engine,setup_slack_ns,0.078673
esc_engine,synth_cells,22419
esc_engine,timed_endpoints,34871
esc_engine,wire_length_um,434958
esc_engine_1100,bench_doc_interval,6.809
esc_engine_1100,bench_load_ns,53899
esc_engine_1100,bench_threshold_reach,238
esc_engine_1100,bench_workload_from_ns,54535
esc_engine_1100,bench_workload_to_ns,56512
esc_engine_1100,cell_area_um2,5572.55
esc_engine_1100,core_area_um2,24193.9
esc_engine_1100,die_area_um2,24193.9
esc_engine_1100,excepted_endpoints,5282
esc_engine_1100,exceptions,5
esc_engine_1100,hold_slack_ns,0.00639
esc_engine_1100,max_delays_ns,10.909
esc_engine_1100,period_ns,0.909
esc_engine_1100,power_mw,38.9283
esc_engine_1100,setup_slack_ns,0.087842
esc_engine_1100,synth_cells,24065
esc_engine_1100,timed_endpoints,34871
esc_engine_1100,wire_length_um,390566
powassan_esc,bench_doc_interval,6.809
powassan_esc,bench_load_ns,53901
powassan_esc,bench_threshold_reach,238
powassan_esc,bench_workload_from_ns,54590
powassan_esc,bench_workload_to_ns,56766
powassan_esc,cell_area_um2,4932.06
powassan_esc,core_area_um2,254828
powassan_esc,die_area_um2,254828
powassan_esc,die_aspect,1.31501
powassan_esc,excepted_endpoints,512
powassan_esc,exceptions,8
powassan_esc,hold_slack_ns,0.003825
powassan_esc,max_delays_ns,11.5
powassan_esc,period_ns,1
powassan_esc,power_mw,292.405
powassan_esc,setup_slack_ns,0.035404
powassan_esc,synth_cells,23333
powassan_esc,timed_endpoints,27995
powassan_esc,wire_length_um,451056
powassan_esc_1100,bench_doc_interval,6.809
powassan_esc_1100,bench_load_ns,53899
powassan_esc_1100,bench_threshold_reach,238
powassan_esc_1100,bench_workload_from_ns,54535
powassan_esc_1100,bench_workload_to_ns,56512
powassan_esc_1100,cell_area_um2,4988.63
powassan_esc_1100,core_area_um2,254828
powassan_esc_1100,die_area_um2,254828
powassan_esc_1100,die_aspect,1.31501
powassan_esc_1100,excepted_endpoints,512
powassan_esc_1100,exceptions,8
powassan_esc_1100,hold_slack_ns,0.006046
powassan_esc_1100,max_delays_ns,11.409
powassan_esc_1100,period_ns,0.909
powassan_esc_1100,power_mw,321.619
powassan_esc_1100,setup_slack_ns,0.007127
powassan_esc_1100,synth_cells,23701
powassan_esc_1100,timed_endpoints,27995
powassan_esc_1100,wire_length_um,454907
