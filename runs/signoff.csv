name,figure,value
brezice_mcr,bench_first_branch_cycles,12
brezice_mcr,bench_flit_permille,990
brezice_mcr,bench_late_tile_permille,981
brezice_mcr,bench_offsets_mean_permille,964
brezice_mcr,bench_offsets_min_permille,958
brezice_mcr,bench_slow_column_wait_cycles,131
brezice_mcr,bench_sparse_behind_packets,12
brezice_mcr,bench_starved_vc_ratio_permille,979
brezice_mcr,bench_starved_vc_wait_cycles,13
brezice_mcr,bench_trickle_wait_cycles,142
brezice_mcr,bench_virus_end_ns,27365
brezice_mcr,bench_virus_start_ns,24365
brezice_mcr,bench_wait_cycles,5
brezice_mcr,cell_area_um2,10415.4
brezice_mcr,core_area_um2,76050.9
brezice_mcr,die_area_um2,76050.9
brezice_mcr,excepted_endpoints,328
brezice_mcr,exceptions,7
brezice_mcr,hold_slack_ns,0.005878
brezice_mcr,max_delays_ns,1
brezice_mcr,period_ns,1
brezice_mcr,power_mw,121.649
brezice_mcr,setup_slack_ns,0.000827
brezice_mcr,synth_cells,49970
brezice_mcr,timed_endpoints,37648
brezice_mcr,wire_length_um,1.57877e+06
mcr_tile,bench_first_branch_cycles,10
mcr_tile,bench_flit_permille,1000
mcr_tile,cell_area_um2,4313.71
mcr_tile,core_area_um2,6737.13
mcr_tile,die_area_um2,7096.38
mcr_tile,excepted_endpoints,3886
mcr_tile,exceptions,7
mcr_tile,hold_slack_ns,0.008737
mcr_tile,max_delays_ns,1
mcr_tile,period_ns,1
mcr_tile,power_mw,7.95027
mcr_tile,setup_slack_ns,0.022445
mcr_tile,synth_cells,18792
mcr_tile,timed_endpoints,28254
mcr_tile,wire_length_um,207213
