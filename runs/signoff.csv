name,figure,value
dpm_scorer,bench_stripe_cycles,85997
dpm_scorer,cell_area_um2,11597.4
dpm_scorer,core_area_um2,77096.9
dpm_scorer,die_area_um2,78318.4
dpm_scorer,excepted_endpoints,1614
dpm_scorer,exceptions,15
dpm_scorer,hold_slack_ns,0.003591
dpm_scorer,max_delays_ns,0.909
dpm_scorer,period_ns,0.909
dpm_scorer,power_mw,107.567
dpm_scorer,setup_slack_ns,0.051468
dpm_scorer,synth_cells,53205
dpm_scorer,timed_endpoints,81770
dpm_scorer,wire_length_um,798512
dpm_scorer_1_1,bench_stripe_cycles,85997
dpm_scorer_1_1,cell_area_um2,11660.2
dpm_scorer_1_1,core_area_um2,77096.9
dpm_scorer_1_1,die_area_um2,78318.4
dpm_scorer_1_1,excepted_endpoints,1618
dpm_scorer_1_1,exceptions,15
dpm_scorer_1_1,hold_slack_ns,0.003594
dpm_scorer_1_1,max_delays_ns,0.909
dpm_scorer_1_1,period_ns,0.909
dpm_scorer_1_1,power_mw,107.574
dpm_scorer_1_1,setup_slack_ns,0.051421
dpm_scorer_1_1,synth_cells,53169
dpm_scorer_1_1,timed_endpoints,81774
dpm_scorer_1_1,wire_length_um,799671
dpm_scorer_1_2,bench_stripe_cycles,85997
dpm_scorer_1_2,cell_area_um2,11783.9
dpm_scorer_1_2,core_area_um2,77096.9
dpm_scorer_1_2,die_area_um2,78318.4
dpm_scorer_1_2,excepted_endpoints,1618
dpm_scorer_1_2,exceptions,15
dpm_scorer_1_2,hold_slack_ns,0.0059
dpm_scorer_1_2,max_delays_ns,0.909
dpm_scorer_1_2,period_ns,0.909
dpm_scorer_1_2,power_mw,72.3296
dpm_scorer_1_2,setup_slack_ns,0.032573
dpm_scorer_1_2,synth_cells,53322
dpm_scorer_1_2,timed_endpoints,81818
dpm_scorer_1_2,wire_length_um,809866
dpm_scorer_1_3,bench_stripe_cycles,85997
dpm_scorer_1_3,cell_area_um2,12037.1
dpm_scorer_1_3,core_area_um2,77096.9
dpm_scorer_1_3,die_area_um2,78318.4
dpm_scorer_1_3,excepted_endpoints,1618
dpm_scorer_1_3,exceptions,15
dpm_scorer_1_3,hold_slack_ns,0.005964
dpm_scorer_1_3,max_delays_ns,0.833
dpm_scorer_1_3,period_ns,0.833
dpm_scorer_1_3,power_mw,75.1482
dpm_scorer_1_3,setup_slack_ns,0.024376
dpm_scorer_1_3,synth_cells,54457
dpm_scorer_1_3,timed_endpoints,81818
dpm_scorer_1_3,wire_length_um,841849
