name,figure,value
mcr_tile,bench_first_branch_cycles,10
mcr_tile,bench_flit_permille,1000
mcr_tile,cell_area_um2,4370.85
mcr_tile,core_area_um2,6737.13
mcr_tile,die_area_um2,7096.38
mcr_tile,excepted_endpoints,3884
mcr_tile,exceptions,7
mcr_tile,hold_slack_ns,0.010044
mcr_tile,max_delays_ns,1
mcr_tile,period_ns,1
mcr_tile,power_mw,7.72895
mcr_tile,setup_slack_ns,0.037666
mcr_tile,synth_cells,18535
mcr_tile,timed_endpoints,27506
mcr_tile,wire_length_um,271710
