name,figure,value
balloch_dsf,bench_cycles,23739
balloch_dsf,bench_idle_gbps,1.82
balloch_dsf,bench_out_gbps,159.25
balloch_dsf,bench_payload_gbps,154.21
balloch_dsf,cell_area_um2,21546.5
balloch_dsf,core_area_um2,47776.1
balloch_dsf,die_area_um2,49695.1
balloch_dsf,excepted_endpoints,586
balloch_dsf,exceptions,10
balloch_dsf,hold_slack_ns,0.008264
balloch_dsf,max_delays_ns,0.8
balloch_dsf,period_ns,0.803755
balloch_dsf,power_mw,103.535
balloch_dsf,setup_slack_ns,0.022629
balloch_dsf,synth_cells,124143
balloch_dsf,timed_endpoints,110455
balloch_dsf,wire_length_um,1.01445e+06
