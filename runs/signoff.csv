name,figure,value
binner,bench_appends_per_kcycle,3000
binner,bench_backlog_prims_per_kcycle,1000
binner,bench_clipped_prims_per_kcycle,1000
binner,bench_exhaustion_prims_per_kcycle,1000
binner,bench_fullscreen_appends_per_kcycle,2356
binner,bench_latency_awvalid_cycles,15
binner,bench_latency_wvalid_cycles,15
binner,bench_prims_per_kcycle,1000
binner,bench_quadmesh_appends_per_kcycle,3464
binner,bench_sliver_appends_per_kcycle,1933
binner,bench_sprite5x3_appends_per_kcycle,3550
binner,bench_sprite64_appends_per_kcycle,3284
binner,bench_w_beats_per_kcycle,805
binner,cell_area_um2,18274
binner,core_area_um2,55261
binner,die_area_um2,57366.5
binner,excepted_endpoints,1084
binner,exceptions,18
binner,hold_slack_ns,0.008973
binner,max_delays_ns,13.528
binner,period_ns,1.176
binner,power_mw,64.209
binner,setup_slack_ns,0.050843
binner,synth_cells,109851
binner,timed_endpoints,68393
binner,wire_length_um,855688
