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
dsrx_b,bench_cycles_per_codeword,27.298
dsrx_b,bench_latency_cycles,106
dsrx_b,cell_area_um2,1.88555e+06
dsrx_b,core_area_um2,4.38599e+06
dsrx_b,die_area_um2,4.47991e+06
dsrx_b,eco_touched_pct,1.76676
dsrx_b,excepted_endpoints,2622
dsrx_b,exceptions,15
dsrx_b,hold_slack_ns,0.020317
dsrx_b,latency_spread_cycles,0
dsrx_b,max_delays_ns,47.2727
dsrx_b,period_ns,7.2727
dsrx_b,power_mw,153.336
dsrx_b,setup_slack_ns,0.101263
dsrx_b,synth_cells,99987
dsrx_b,timed_endpoints,42765
dsrx_b,wire_length_um,8.04443e+06
