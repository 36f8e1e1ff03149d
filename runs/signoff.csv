name,figure,value
fft_engine,bench_fft_cycles,11283
fft_engine,cell_area_um2,156585
fft_engine,core_area_um2,714338
fft_engine,die_area_um2,740726
fft_engine,excepted_endpoints,0
fft_engine,exceptions,3
fft_engine,hold_slack_ns,0.067254
fft_engine,period_ns,9.775
fft_engine,power_mw,22.687
fft_engine,setup_slack_ns,2.53562
fft_engine,synth_cells,7974
fft_engine,timed_endpoints,7591
fft_engine,wire_length_um,588319
oderzo,acquisition_cycles,2.72691e+06
oderzo,bench_bin1_cycles,24638
oderzo,bench_bin2_cycles,36961
oderzo,bench_bin3_cycles,51336
oderzo,bench_bin_cycles,65711
oderzo,bench_code_cycles,12309
oderzo,cell_area_um2,522219
oderzo,core_area_um2,1.97661e+06
oderzo,die_area_um2,5.25775e+06
oderzo,excepted_endpoints,9992
oderzo,exceptions,19
oderzo,hold_slack_ns,0.073774
oderzo,max_delays_ns,74.775
oderzo,period_ns,9.775
oderzo,power_mw,26.8165
oderzo,setup_slack_ns,1.50139
oderzo,synth_cells,22074
oderzo,timed_endpoints,33176
oderzo,wire_length_um,1.71911e+06
oderzo_eco,acquisition_cycles,2.72691e+06
oderzo_eco,bench_bin1_cycles,24638
oderzo_eco,bench_bin2_cycles,36961
oderzo_eco,bench_bin3_cycles,51336
oderzo_eco,bench_bin_cycles,65711
oderzo_eco,bench_code_cycles,12309
oderzo_eco,cell_area_um2,523117
oderzo_eco,core_area_um2,1.97661e+06
oderzo_eco,die_area_um2,5.25775e+06
oderzo_eco,eco_changed_cells_pct,0.298751
oderzo_eco,excepted_endpoints,9996
oderzo_eco,exceptions,19
oderzo_eco,hold_slack_ns,0.073774
oderzo_eco,max_delays_ns,74.775
oderzo_eco,period_ns,9.775
oderzo_eco,power_mw,26.8283
oderzo_eco,setup_slack_ns,1.50139
oderzo_eco,synth_cells,22091
oderzo_eco,timed_endpoints,33190
oderzo_eco,wire_length_um,1.72654e+06
oderzo_metal_eco,acquisition_cycles,2.72691e+06
oderzo_metal_eco,bench_bin1_cycles,24638
oderzo_metal_eco,bench_bin2_cycles,36961
oderzo_metal_eco,bench_bin3_cycles,51336
oderzo_metal_eco,bench_bin_cycles,65711
oderzo_metal_eco,bench_code_cycles,12309
oderzo_metal_eco,cell_area_um2,518563
oderzo_metal_eco,core_area_um2,1.97661e+06
oderzo_metal_eco,die_area_um2,5.25775e+06
oderzo_metal_eco,excepted_endpoints,9982
oderzo_metal_eco,exceptions,19
oderzo_metal_eco,hold_slack_ns,0.076136
oderzo_metal_eco,max_delays_ns,74.775
oderzo_metal_eco,period_ns,9.775
oderzo_metal_eco,power_mw,26.9561
oderzo_metal_eco,setup_slack_ns,1.6177
oderzo_metal_eco,synth_cells,22095
oderzo_metal_eco,timed_endpoints,33149
oderzo_metal_eco,wire_length_um,1.75636e+06
