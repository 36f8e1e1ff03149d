name,figure,value
fft_engine,bench_fft_cycles,11283
fft_engine,cell_area_um2,153505
fft_engine,core_area_um2,714338
fft_engine,die_area_um2,740726
fft_engine,excepted_endpoints,0
fft_engine,exceptions,3
fft_engine,hold_slack_ns,0.066334
fft_engine,period_ns,9.775
fft_engine,power_mw,22.5508
fft_engine,setup_slack_ns,2.02639
fft_engine,synth_cells,7974
fft_engine,timed_endpoints,7591
fft_engine,wire_length_um,590191
