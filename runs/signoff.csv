name,figure,value
dsrx,bench_cycles_per_codeword,27.298
dsrx,bench_latency_cycles,106
dsrx,latency_spread_cycles,0
