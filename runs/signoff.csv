name,figure,value
lmt_bank,bench_hot_subbank_latency_cycles,114
lmt_bank,bench_hotspot_lookups_per_cycle,1
lmt_bank,bench_lookup_latency_cycles,9
lmt_bank,bench_lookups_per_cycle,6.95
lmt_bank,bench_permutation_lookups_per_cycle,8
lmt_bank,bench_scrub_interval1_lookups_per_cycle,6.93
lmt_bank,bench_update_beats_per_cycle,0.88
lmt_bank,bench_visibility_bound_cycles,5
lmt_bank,cell_area_um2,4402.59
lmt_bank,core_area_um2,14093
lmt_bank,die_area_um2,14219.3
lmt_bank,excepted_endpoints,0
lmt_bank,exceptions,1
lmt_bank,hold_slack_ns,0.002035
lmt_bank,period_ns,1
lmt_bank,power_mw,29.3169
lmt_bank,setup_slack_ns,0.011526
lmt_bank,synth_cells,19154
lmt_bank,timed_endpoints,30455
lmt_bank,wire_length_um,174923
lmt_bank_final,bench_counted_lookup_latency_cycles,9
lmt_bank_final,bench_counted_lookups_per_cycle,5.99
lmt_bank_final,bench_hot_subbank_latency_cycles,107
lmt_bank_final,bench_hotspot_lookups_per_cycle,1
lmt_bank_final,bench_lookup_latency_cycles,9
lmt_bank_final,bench_lookups_per_cycle,6.93
lmt_bank_final,bench_permutation_lookups_per_cycle,8
lmt_bank_final,bench_scrub_interval1_lookups_per_cycle,7
lmt_bank_final,bench_update_beats_per_cycle,0.85
lmt_bank_final,bench_visibility_bound_cycles,5
lmt_bank_final,cell_area_um2,4752.98
lmt_bank_final,core_area_um2,14093
lmt_bank_final,die_area_um2,14219.3
lmt_bank_final,excepted_endpoints,0
lmt_bank_final,exceptions,1
lmt_bank_final,hold_slack_ns,0.001516
lmt_bank_final,period_ns,1
lmt_bank_final,power_mw,29.815
lmt_bank_final,setup_slack_ns,0.008515
lmt_bank_final,synth_cells,21371
lmt_bank_final,timed_endpoints,31755
lmt_bank_final,wire_length_um,190022
lmt_client,bench_hot_subbank_latency_cycles,114
lmt_client,bench_hotspot_lookups_per_cycle,1
lmt_client,bench_lookup_latency_cycles,9
lmt_client,bench_lookups_per_cycle,6.95
lmt_client,bench_permutation_lookups_per_cycle,8
lmt_client,bench_scrub_interval1_lookups_per_cycle,6.93
lmt_client,bench_update_beats_per_cycle,0.88
lmt_client,bench_visibility_bound_cycles,5
lmt_client,cell_area_um2,3184.07
lmt_client,core_area_um2,5386.32
lmt_client,die_area_um2,5643
lmt_client,excepted_endpoints,0
lmt_client,exceptions,1
lmt_client,hold_slack_ns,0.006054
lmt_client,period_ns,1
lmt_client,power_mw,9.99857
lmt_client,setup_slack_ns,0.019256
lmt_client,synth_cells,14880
lmt_client,timed_endpoints,22613
lmt_client,wire_length_um,97708.5
lmt_client_final,bench_counted_lookup_latency_cycles,9
lmt_client_final,bench_counted_lookups_per_cycle,5.99
lmt_client_final,bench_hot_subbank_latency_cycles,107
lmt_client_final,bench_hotspot_lookups_per_cycle,1
lmt_client_final,bench_lookup_latency_cycles,9
lmt_client_final,bench_lookups_per_cycle,6.93
lmt_client_final,bench_permutation_lookups_per_cycle,8
lmt_client_final,bench_scrub_interval1_lookups_per_cycle,7
lmt_client_final,bench_update_beats_per_cycle,0.85
lmt_client_final,bench_visibility_bound_cycles,5
lmt_client_final,cell_area_um2,3184.07
lmt_client_final,core_area_um2,5386.32
lmt_client_final,die_area_um2,5643
lmt_client_final,excepted_endpoints,0
lmt_client_final,exceptions,1
lmt_client_final,hold_slack_ns,0.006054
lmt_client_final,period_ns,1
lmt_client_final,power_mw,9.93151
lmt_client_final,setup_slack_ns,0.019256
lmt_client_final,synth_cells,14880
lmt_client_final,timed_endpoints,22613
lmt_client_final,wire_length_um,97708.5
lmt_tile,bench_hot_subbank_latency_cycles,114
lmt_tile,bench_hotspot_lookups_per_cycle,1
lmt_tile,bench_lookup_latency_cycles,9
lmt_tile,bench_lookups_per_cycle,6.95
lmt_tile,bench_permutation_lookups_per_cycle,8
lmt_tile,bench_scrub_interval1_lookups_per_cycle,6.93
lmt_tile,bench_update_beats_per_cycle,0.88
lmt_tile,bench_visibility_bound_cycles,5
lmt_tile,cell_area_um2,4533.3
lmt_tile,core_area_um2,96049
lmt_tile,die_area_um2,96530
lmt_tile,excepted_endpoints,613
lmt_tile,exceptions,14
lmt_tile,hold_slack_ns,0.005952
lmt_tile,max_delays_ns,13
lmt_tile,period_ns,1
lmt_tile,power_mw,139.158
lmt_tile,setup_slack_ns,0.010349
lmt_tile,synth_cells,17235
lmt_tile,timed_endpoints,22857
lmt_tile,wire_length_um,678843
lmt_tile_final,bench_counted_lookup_latency_cycles,9
lmt_tile_final,bench_counted_lookups_per_cycle,5.99
lmt_tile_final,bench_hot_subbank_latency_cycles,107
lmt_tile_final,bench_hotspot_lookups_per_cycle,1
lmt_tile_final,bench_lookup_latency_cycles,9
lmt_tile_final,bench_lookups_per_cycle,6.93
lmt_tile_final,bench_permutation_lookups_per_cycle,8
lmt_tile_final,bench_scrub_interval1_lookups_per_cycle,7
lmt_tile_final,bench_update_beats_per_cycle,0.85
lmt_tile_final,bench_visibility_bound_cycles,5
lmt_tile_final,cell_area_um2,4533.56
lmt_tile_final,core_area_um2,96049
lmt_tile_final,die_area_um2,96530
lmt_tile_final,excepted_endpoints,613
lmt_tile_final,exceptions,14
lmt_tile_final,hold_slack_ns,0.00565
lmt_tile_final,max_delays_ns,13
lmt_tile_final,period_ns,1
lmt_tile_final,power_mw,140.991
lmt_tile_final,setup_slack_ns,0.010676
lmt_tile_final,synth_cells,17235
lmt_tile_final,timed_endpoints,22921
lmt_tile_final,wire_length_um,678904
