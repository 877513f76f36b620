name,figure,value
dpm_scorer,bench_stripe_cycles,85997
dpm_scorer,cell_area_um2,12704.3
dpm_scorer,core_area_um2,77096.9
dpm_scorer,die_area_um2,78318.4
dpm_scorer,excepted_endpoints,17848
dpm_scorer,exceptions,13
dpm_scorer,hold_slack_ns,0.003547
dpm_scorer,max_delays_ns,0.909
dpm_scorer,period_ns,0.909
dpm_scorer,power_mw,107.355
dpm_scorer,setup_slack_ns,0.039185
dpm_scorer,synth_cells,53254
dpm_scorer,timed_endpoints,81772
dpm_scorer,wire_length_um,814008
