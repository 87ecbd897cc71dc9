name,figure,value
dsrx,bench_cycles_per_codeword,27.298
dsrx,bench_latency_cycles,106
dsrx,cell_area_um2,1.86338e+06
dsrx,core_area_um2,4.44644e+06
dsrx,die_area_um2,4.541e+06
dsrx,excepted_endpoints,2622
dsrx,exceptions,15
dsrx,hold_slack_ns,0.012859
dsrx,latency_spread_cycles,0
dsrx,max_delays_ns,47.2727
dsrx,period_ns,7.2727
dsrx,power_mw,151.605
dsrx,setup_slack_ns,-0.861203
dsrx,synth_cells,102940
dsrx,timed_endpoints,42614
dsrx,wire_length_um,8.16012e+06
