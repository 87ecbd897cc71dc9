name,figure,value
dsrx,bench_cycles_per_codeword,27.298
dsrx,bench_latency_cycles,106
dsrx,cell_area_um2,1.85681e+06
dsrx,core_area_um2,4.38599e+06
dsrx,die_area_um2,4.47991e+06
dsrx,excepted_endpoints,2620
dsrx,exceptions,15
dsrx,hold_slack_ns,0.028416
dsrx,latency_spread_cycles,0
dsrx,max_delays_ns,47.2727
dsrx,period_ns,7.2727
dsrx,power_mw,151.864
dsrx,setup_slack_ns,0.058952
dsrx,synth_cells,99987
dsrx,timed_endpoints,42764
dsrx,wire_length_um,7.98144e+06
