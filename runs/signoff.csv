name,figure,value
harq_engine,bench_ack_latency_cycles,3
harq_engine,bench_replay_latency_cycles,5
harq_engine,bench_replay_rows_per_kcycle,1000
harq_engine,bench_tx_beats_per_kcycle,1000
harq_engine,cell_area_um2,6544.01
harq_engine,core_area_um2,11871
harq_engine,die_area_um2,13250.6
harq_engine,excepted_endpoints,704
harq_engine,exceptions,10
harq_engine,hold_slack_ns,0.011136
harq_engine,max_delays_ns,1
harq_engine,period_ns,1
harq_engine,power_mw,59.5702
harq_engine,setup_slack_ns,0.02171
harq_engine,synth_cells,34016
harq_engine,timed_endpoints,23372
harq_engine,wire_length_um,248065
