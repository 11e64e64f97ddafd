name,figure,value
mcr_tile,bench_first_branch_cycles,10
mcr_tile,bench_flit_permille,1000
mcr_tile,cell_area_um2,3691.45
mcr_tile,core_area_um2,5715.36
mcr_tile,die_area_um2,6046.62
mcr_tile,excepted_endpoints,3884
mcr_tile,exceptions,7
mcr_tile,hold_slack_ns,0.009397
mcr_tile,max_delays_ns,1
mcr_tile,period_ns,1
mcr_tile,power_mw,4.83349
mcr_tile,setup_slack_ns,0.044586
mcr_tile,synth_cells,16831
mcr_tile,timed_endpoints,23068
mcr_tile,wire_length_um,176953
