name,figure,value
heliotrope_sce,bench_beats_per_kcycle,997
heliotrope_sce,bench_cycles,15655
heliotrope_sce,bench_max_release_latency,146
heliotrope_sce,bench_rate_switch_apb_clkb_cycles,24
heliotrope_sce,cell_area_um2,6980.8
heliotrope_sce,core_area_um2,60125.6
heliotrope_sce,die_area_um2,62814.1
heliotrope_sce,excepted_endpoints,48028
heliotrope_sce,exceptions,9
heliotrope_sce,hold_slack_ns,0.007153
heliotrope_sce,max_delays_ns,18.1667
heliotrope_sce,period_ns,0.833334
heliotrope_sce,power_mw,167.76
heliotrope_sce,setup_slack_ns,0.063051
heliotrope_sce,synth_cells,30494
heliotrope_sce,timed_endpoints,115384
heliotrope_sce,wire_length_um,724570
heliotrope_sce_1300,bench_beats_per_kcycle,997
heliotrope_sce_1300,bench_cycles,15718
heliotrope_sce_1300,bench_max_release_latency,146
heliotrope_sce_1300,bench_rate_switch_apb_clkb_cycles,24
heliotrope_sce_1300,cell_area_um2,6980.8
heliotrope_sce_1300,core_area_um2,60125.6
heliotrope_sce_1300,die_area_um2,62814.1
heliotrope_sce_1300,excepted_endpoints,48028
heliotrope_sce_1300,exceptions,9
heliotrope_sce_1300,hold_slack_ns,0.007153
heliotrope_sce_1300,max_delays_ns,18.0385
heliotrope_sce_1300,period_ns,0.769231
heliotrope_sce_1300,power_mw,181.41
heliotrope_sce_1300,setup_slack_ns,0.025589
heliotrope_sce_1300,synth_cells,30494
heliotrope_sce_1300,timed_endpoints,115384
heliotrope_sce_1300,wire_length_um,724570
