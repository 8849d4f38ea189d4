name,figure,value
granadilla_rab,bench_drain_beats_per_cycle,0.826
granadilla_rab,bench_first_byte_latency_cycles,12
granadilla_rab,bench_ingress_beats_per_cycle,0.929
granadilla_rab,bench_workload_window_end_ns,13157
granadilla_rab,bench_workload_window_start_ns,1733
granadilla_rab,cell_area_um2,14191.4
granadilla_rab,core_area_um2,82133.2
granadilla_rab,die_area_um2,84680.6
granadilla_rab,excepted_endpoints,2814
granadilla_rab,exceptions,15
granadilla_rab,hold_slack_ns,0.003771
granadilla_rab,max_delays_ns,5
granadilla_rab,period_ns,0.714
granadilla_rab,power_mw,229.202
granadilla_rab,setup_slack_ns,0.01648
granadilla_rab,synth_cells,70079
granadilla_rab,timed_endpoints,127995
granadilla_rab,wire_length_um,1.41061e+06
granadilla_rab_eco,bench_drain_beats_per_cycle,0.826
granadilla_rab_eco,bench_first_byte_latency_cycles,12
granadilla_rab_eco,bench_ingress_beats_per_cycle,0.929
granadilla_rab_eco,bench_workload_window_end_ns,13157
granadilla_rab_eco,bench_workload_window_start_ns,1733
granadilla_rab_eco,cell_area_um2,14189.7
granadilla_rab_eco,core_area_um2,82133.2
granadilla_rab_eco,die_area_um2,84680.6
granadilla_rab_eco,excepted_endpoints,2814
granadilla_rab_eco,exceptions,15
granadilla_rab_eco,hold_slack_ns,0.003196
granadilla_rab_eco,max_delays_ns,5
granadilla_rab_eco,period_ns,0.714
granadilla_rab_eco,power_mw,229.932
granadilla_rab_eco,setup_slack_ns,0.023263
granadilla_rab_eco,synth_cells,70231
granadilla_rab_eco,timed_endpoints,127995
granadilla_rab_eco,wire_length_um,1.3976e+06
