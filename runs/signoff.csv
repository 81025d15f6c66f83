name,figure,value
heliotrope_sce,bench_beats_per_kcycle,997
heliotrope_sce,bench_cycles,15655
heliotrope_sce,bench_max_release_latency,146
heliotrope_sce,bench_rate_switch_apb_clkb_cycles,24
heliotrope_sce,cell_area_um2,7121.18
heliotrope_sce,core_area_um2,60125.6
heliotrope_sce,die_area_um2,62814.1
heliotrope_sce,excepted_endpoints,49036
heliotrope_sce,exceptions,9
heliotrope_sce,hold_slack_ns,0.007156
heliotrope_sce,max_delays_ns,18.1667
heliotrope_sce,period_ns,0.833334
heliotrope_sce,power_mw,168.26
heliotrope_sce,setup_slack_ns,0.062391
heliotrope_sce,synth_cells,31348
heliotrope_sce,timed_endpoints,117645
heliotrope_sce,wire_length_um,743085
heliotrope_sce_1300,bench_beats_per_kcycle,997
heliotrope_sce_1300,bench_cycles,15718
heliotrope_sce_1300,bench_max_release_latency,146
heliotrope_sce_1300,bench_rate_switch_apb_clkb_cycles,24
heliotrope_sce_1300,cell_area_um2,7121.18
heliotrope_sce_1300,core_area_um2,60125.6
heliotrope_sce_1300,die_area_um2,62814.1
heliotrope_sce_1300,excepted_endpoints,49036
heliotrope_sce_1300,exceptions,9
heliotrope_sce_1300,hold_slack_ns,0.007156
heliotrope_sce_1300,max_delays_ns,18.0385
heliotrope_sce_1300,period_ns,0.769231
heliotrope_sce_1300,power_mw,181.951
heliotrope_sce_1300,setup_slack_ns,0.028135
heliotrope_sce_1300,synth_cells,31348
heliotrope_sce_1300,timed_endpoints,117645
heliotrope_sce_1300,wire_length_um,743085
