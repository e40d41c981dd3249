name,figure,value
balloch_dsf,bench_cycles,24219
balloch_dsf,bench_idle_gbps,0.07
balloch_dsf,bench_out_gbps,159.25
balloch_dsf,bench_payload_gbps,155.83
balloch_dsf,cell_area_um2,21696.5
balloch_dsf,core_area_um2,47776.1
balloch_dsf,die_area_um2,49695.1
balloch_dsf,excepted_endpoints,2198
balloch_dsf,exceptions,10
balloch_dsf,hold_slack_ns,0.00674
balloch_dsf,max_delays_ns,0.8
balloch_dsf,period_ns,0.803755
balloch_dsf,power_mw,104.058
balloch_dsf,setup_slack_ns,0.014899
balloch_dsf,synth_cells,126640
balloch_dsf,timed_endpoints,111431
balloch_dsf,wire_length_um,1.06839e+06
