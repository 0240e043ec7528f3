name,figure,value
pcc,bench_cycles_per_sample,8
pcc,bench_latency_cycles,11
pcc,cell_area_um2,906473
pcc,core_area_um2,5.91357e+06
pcc,die_area_um2,6.01814e+06
pcc,excepted_endpoints,612
pcc,exceptions,10
pcc,hold_slack_ns,0.12363
pcc,max_delays_ns,10
pcc,period_ns,13.333
pcc,power_mw,129.886
pcc,setup_slack_ns,1.10737
pcc,synth_cells,101357
pcc,timed_endpoints,53748
pcc,wire_length_um,4.8112e+06
pcc-eco,bench_cycles_per_sample,8
pcc-eco,bench_latency_cycles,11
pcc-eco,cell_area_um2,850962
pcc-eco,core_area_um2,5.91357e+06
pcc-eco,die_area_um2,6.01814e+06
pcc-eco,excepted_endpoints,732
pcc-eco,exceptions,10
pcc-eco,hold_slack_ns,0.122594
pcc-eco,max_delays_ns,10
pcc-eco,period_ns,13.333
pcc-eco,power_mw,128.458
pcc-eco,setup_slack_ns,0.560636
pcc-eco,synth_cells,102519
pcc-eco,timed_endpoints,52753
pcc-eco,wire_length_um,4.69518e+06
pcc_80mhz,bench_cycles_per_sample,8
pcc_80mhz,bench_latency_cycles,11
pcc_80mhz,cell_area_um2,906473
pcc_80mhz,core_area_um2,5.91357e+06
pcc_80mhz,die_area_um2,6.01814e+06
pcc_80mhz,excepted_endpoints,612
pcc_80mhz,exceptions,10
pcc_80mhz,hold_slack_ns,0.12363
pcc_80mhz,max_delays_ns,10
pcc_80mhz,period_ns,12.5
pcc_80mhz,power_mw,137.135
pcc_80mhz,setup_slack_ns,0.274368
pcc_80mhz,synth_cells,101357
pcc_80mhz,timed_endpoints,53748
pcc_80mhz,wire_length_um,4.8112e+06
pcc_trial,bench_cycles_per_sample,8
pcc_trial,bench_latency_cycles,11
pcc_trial,cell_area_um2,901946
pcc_trial,core_area_um2,5.91357e+06
pcc_trial,die_area_um2,6.01814e+06
pcc_trial,excepted_endpoints,786
pcc_trial,exceptions,10
pcc_trial,hold_slack_ns,0.111197
pcc_trial,max_delays_ns,10
pcc_trial,period_ns,13.333
pcc_trial,power_mw,131.553
pcc_trial,setup_slack_ns,1.30201
pcc_trial,synth_cells,102455
pcc_trial,timed_endpoints,52780
pcc_trial,wire_length_um,4.83343e+06
pcc_trial_80mhz,bench_cycles_per_sample,8
pcc_trial_80mhz,bench_latency_cycles,11
pcc_trial_80mhz,cell_area_um2,901946
pcc_trial_80mhz,core_area_um2,5.91357e+06
pcc_trial_80mhz,die_area_um2,6.01814e+06
pcc_trial_80mhz,excepted_endpoints,786
pcc_trial_80mhz,exceptions,10
pcc_trial_80mhz,hold_slack_ns,0.111197
pcc_trial_80mhz,max_delays_ns,10
pcc_trial_80mhz,period_ns,12.5
pcc_trial_80mhz,power_mw,138.914
pcc_trial_80mhz,setup_slack_ns,0.469007
pcc_trial_80mhz,synth_cells,102455
pcc_trial_80mhz,timed_endpoints,52780
pcc_trial_80mhz,wire_length_um,4.83343e+06
