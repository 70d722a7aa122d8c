name,figure,value
gfpm,bench_carried_gbps,53.605
gfpm,bench_cycles,29477
gfpm,cell_area_um2,11530.2
gfpm,core_area_um2,25485.6
gfpm,die_area_um2,26880
gfpm,excepted_endpoints,1048
gfpm,exceptions,14
gfpm,hold_slack_ns,0.00367
gfpm,max_delays_ns,16.587
gfpm,multicycles,5
gfpm,period_ns,0.94118
gfpm,power_mw,81.3992
gfpm,setup_slack_ns,0.013902
gfpm,synth_cells,65331
gfpm,timed_endpoints,58258
gfpm,wire_length_um,594005
gfpm_eco1,bench_carried_gbps,53.605
gfpm_eco1,bench_cycles,29477
gfpm_eco1,cell_area_um2,11533.5
gfpm_eco1,core_area_um2,25485.6
gfpm_eco1,die_area_um2,26880
gfpm_eco1,excepted_endpoints,1048
gfpm_eco1,exceptions,14
gfpm_eco1,hold_slack_ns,0.004559
gfpm_eco1,max_delays_ns,16.587
gfpm_eco1,multicycles,5
gfpm_eco1,period_ns,0.94118
gfpm_eco1,power_mw,81.4008
gfpm_eco1,setup_slack_ns,0.013902
gfpm_eco1,synth_cells,65362
gfpm_eco1,timed_endpoints,58270
gfpm_eco1,wire_length_um,594355
