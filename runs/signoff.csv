name,figure,value
dsrx,bench_cycles_per_codeword,27.298
dsrx,bench_latency_cycles,106
dsrx,cell_area_um2,1.75675e+06
dsrx,core_area_um2,4.38599e+06
dsrx,core_aspect_ratio,1.60006
dsrx,die_area_um2,4.47991e+06
dsrx,excepted_endpoints,2644
dsrx,exceptions,15
dsrx,hold_slack_ns,0.018717
dsrx,latency_spread_cycles,0
dsrx,max_delays_ns,47.2727
dsrx,period_ns,7.2727
dsrx,power_mw,117.472
dsrx,setup_slack_ns,0.063833
dsrx,synth_cells,100452
dsrx,timed_endpoints,42815
dsrx,wire_length_um,7.89466e+06
dsrx_b,bench_cycles_per_codeword,27.298
dsrx_b,bench_latency_cycles,106
dsrx_b,cell_area_um2,1.77845e+06
dsrx_b,core_area_um2,4.38599e+06
dsrx_b,core_aspect_ratio,1.60006
dsrx_b,die_area_um2,4.47991e+06
dsrx_b,eco_touched_pct,1.35346
dsrx_b,excepted_endpoints,2644
dsrx_b,exceptions,15
dsrx_b,hold_slack_ns,0.021842
dsrx_b,latency_spread_cycles,0
dsrx_b,max_delays_ns,47.2727
dsrx_b,period_ns,7.2727
dsrx_b,power_mw,118.44
dsrx_b,setup_slack_ns,0.066835
dsrx_b,synth_cells,100452
dsrx_b,timed_endpoints,42815
dsrx_b,wire_length_um,7.9269e+06
