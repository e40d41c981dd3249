name,figure,value
balloch_dsf,bench_cycles,23979
balloch_dsf,bench_idle_gbps,0.07
balloch_dsf,bench_out_gbps,159.25
balloch_dsf,bench_payload_gbps,155.64
balloch_dsf,cell_area_um2,22445.4
balloch_dsf,core_area_um2,47776.1
balloch_dsf,die_area_um2,49695.1
balloch_dsf,excepted_endpoints,2257
balloch_dsf,exceptions,11
balloch_dsf,hold_slack_ns,0.007201
balloch_dsf,max_delays_ns,1.35
balloch_dsf,period_ns,0.803755
balloch_dsf,power_mw,104.503
balloch_dsf,setup_slack_ns,0.01162
balloch_dsf,synth_cells,132209
balloch_dsf,timed_endpoints,112313
balloch_dsf,wire_length_um,1.05844e+06
