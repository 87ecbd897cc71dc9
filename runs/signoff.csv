name,figure,value
dsrx,bench_cycles_per_codeword,27.298
dsrx,bench_latency_cycles,106
dsrx,cell_area_um2,1.74639e+06
dsrx,core_area_um2,4.38599e+06
dsrx,core_aspect_ratio,1.60006
dsrx,die_area_um2,4.47991e+06
dsrx,excepted_endpoints,2624
dsrx,exceptions,15
dsrx,hold_slack_ns,0.030893
dsrx,latency_spread_cycles,0
dsrx,max_delays_ns,47.2727
dsrx,period_ns,7.2727
dsrx,power_mw,117.437
dsrx,setup_slack_ns,0.176435
dsrx,synth_cells,99910
dsrx,timed_endpoints,42767
dsrx,wire_length_um,7.84748e+06
dsrx_b,bench_cycles_per_codeword,27.298
dsrx_b,bench_latency_cycles,106
dsrx_b,cell_area_um2,1.76828e+06
dsrx_b,core_area_um2,4.38599e+06
dsrx_b,core_aspect_ratio,1.60006
dsrx_b,die_area_um2,4.47991e+06
dsrx_b,eco_touched_pct,1.35768
dsrx_b,excepted_endpoints,2624
dsrx_b,exceptions,15
dsrx_b,hold_slack_ns,0.02915
dsrx_b,latency_spread_cycles,0
dsrx_b,max_delays_ns,47.2727
dsrx_b,period_ns,7.2727
dsrx_b,power_mw,118.531
dsrx_b,setup_slack_ns,0.214646
dsrx_b,synth_cells,99910
dsrx_b,timed_endpoints,42767
dsrx_b,wire_length_um,7.88928e+06
