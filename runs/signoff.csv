name,figure,value
blumenau_spec,bench_cycles_per_sample,9.85
blumenau_spec,bench_transform_cycles,4672
blumenau_spec,cell_area_um2,782050
blumenau_spec,core_area_um2,2.85997e+06
blumenau_spec,die_area_um2,2.91934e+06
blumenau_spec,excepted_endpoints,18
blumenau_spec,exceptions,7
blumenau_spec,hold_slack_ns,0.050588
blumenau_spec,max_delays_ns,3.75
blumenau_spec,period_ns,7.5
blumenau_spec,power_mw,35.4979
blumenau_spec,setup_slack_ns,0.702696
blumenau_spec,synth_cells,38318
blumenau_spec,timed_endpoints,33171
blumenau_spec,wire_length_um,2.03174e+06
blumenau_spec_150mhz,bench_cycles_per_sample,9.85
blumenau_spec_150mhz,bench_transform_cycles,4672
blumenau_spec_150mhz,cell_area_um2,805967
blumenau_spec_150mhz,core_area_um2,2.85997e+06
blumenau_spec_150mhz,die_area_um2,2.91934e+06
blumenau_spec_150mhz,excepted_endpoints,18
blumenau_spec_150mhz,exceptions,7
blumenau_spec_150mhz,hold_slack_ns,0.069331
blumenau_spec_150mhz,max_delays_ns,3.75
blumenau_spec_150mhz,period_ns,6.666
blumenau_spec_150mhz,power_mw,40.6174
blumenau_spec_150mhz,setup_slack_ns,0.541473
blumenau_spec_150mhz,synth_cells,38928
blumenau_spec_150mhz,timed_endpoints,33268
blumenau_spec_150mhz,wire_length_um,2.09859e+06
blumenau_spec_4windows,bench_cycles_per_sample,9.85
blumenau_spec_4windows,bench_transform_cycles,4672
blumenau_spec_4windows,cell_area_um2,931642
blumenau_spec_4windows,core_area_um2,3.2987e+06
blumenau_spec_4windows,die_area_um2,3.36245e+06
blumenau_spec_4windows,excepted_endpoints,18
blumenau_spec_4windows,exceptions,7
blumenau_spec_4windows,hold_slack_ns,0.056371
blumenau_spec_4windows,max_delays_ns,3.75
blumenau_spec_4windows,period_ns,7.5
blumenau_spec_4windows,power_mw,42.0593
blumenau_spec_4windows,setup_slack_ns,0.794803
blumenau_spec_4windows,synth_cells,45617
blumenau_spec_4windows,timed_endpoints,39015
blumenau_spec_4windows,wire_length_um,2.6969e+06
blumenau_spec_eco1,bench_cycles_per_sample,9.85
blumenau_spec_eco1,bench_transform_cycles,4672
blumenau_spec_eco1,cell_area_um2,792231
blumenau_spec_eco1,core_area_um2,2.85997e+06
blumenau_spec_eco1,die_area_um2,2.91934e+06
blumenau_spec_eco1,excepted_endpoints,18
blumenau_spec_eco1,exceptions,7
blumenau_spec_eco1,hold_slack_ns,0.054883
blumenau_spec_eco1,max_delays_ns,3.75
blumenau_spec_eco1,period_ns,7.5
blumenau_spec_eco1,power_mw,36.6733
blumenau_spec_eco1,setup_slack_ns,0.963016
blumenau_spec_eco1,synth_cells,38557
blumenau_spec_eco1,timed_endpoints,33268
blumenau_spec_eco1,wire_length_um,2.05755e+06
blumenau_spec_eco2,bench_cycles_per_sample,9.85
blumenau_spec_eco2,bench_transform_cycles,4672
blumenau_spec_eco2,cell_area_um2,798448
blumenau_spec_eco2,core_area_um2,2.85997e+06
blumenau_spec_eco2,die_area_um2,2.91934e+06
blumenau_spec_eco2,excepted_endpoints,18
blumenau_spec_eco2,exceptions,7
blumenau_spec_eco2,hold_slack_ns,0.050884
blumenau_spec_eco2,max_delays_ns,3.75
blumenau_spec_eco2,period_ns,7.5
blumenau_spec_eco2,power_mw,34.0242
blumenau_spec_eco2,setup_slack_ns,0.651116
blumenau_spec_eco2,synth_cells,39098
blumenau_spec_eco2,timed_endpoints,33390
blumenau_spec_eco2,wire_length_um,2.11688e+06
blumenau_spec_lowpower,bench_cycles_per_sample,9.85
blumenau_spec_lowpower,bench_transform_cycles,4672
blumenau_spec_lowpower,cell_area_um2,788551
blumenau_spec_lowpower,core_area_um2,2.85997e+06
blumenau_spec_lowpower,die_area_um2,2.91934e+06
blumenau_spec_lowpower,excepted_endpoints,18
blumenau_spec_lowpower,exceptions,7
blumenau_spec_lowpower,hold_slack_ns,0.043492
blumenau_spec_lowpower,max_delays_ns,3.75
blumenau_spec_lowpower,period_ns,7.5
blumenau_spec_lowpower,power_mw,33.8794
blumenau_spec_lowpower,setup_slack_ns,0.70152
blumenau_spec_lowpower,synth_cells,38955
blumenau_spec_lowpower,timed_endpoints,33320
blumenau_spec_lowpower,wire_length_um,2.07882e+06
blumenau_spec_spares,bench_cycles_per_sample,9.85
blumenau_spec_spares,bench_transform_cycles,4672
blumenau_spec_spares,cell_area_um2,798448
blumenau_spec_spares,core_area_um2,2.85997e+06
blumenau_spec_spares,die_area_um2,2.91934e+06
blumenau_spec_spares,excepted_endpoints,18
blumenau_spec_spares,exceptions,7
blumenau_spec_spares,hold_slack_ns,0.050884
blumenau_spec_spares,max_delays_ns,3.75
blumenau_spec_spares,period_ns,7.5
blumenau_spec_spares,power_mw,34.0683
blumenau_spec_spares,setup_slack_ns,0.651116
blumenau_spec_spares,synth_cells,38955
blumenau_spec_spares,timed_endpoints,33374
blumenau_spec_spares,wire_length_um,2.0988e+06
