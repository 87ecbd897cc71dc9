# dsrx: limits of the specification (10G-EPON ONU downstream receiver, IHP SG13G2)
kind = "block"
kit = "ihp-sg13g2"

# planned size 34,000 cells; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 68000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2

# clocks: functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.04, 0.22]

[[timing.clock]]
name = ["clk_ref"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.22]

# clocks: scan shift, both clocks at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.22]

# ports: gearbox on the west edge, adjacent
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 10

# ports: MAC on the east edge, beyond a channel
[[timing.port]]
name = ["mac_*"]
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

# ports: all others in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

# ports: scan shift at 25 MHz, half the period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# sustained throughput with 16 byte errors in every codeword (27.28 cycles at line rate)
[[goal]]
figure = "bench_cycles_per_codeword"
max = 27.3

# pin-to-pin latency, at most 110 cycles and the same in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 110

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline, fixed at RTL freeze: 48% utilization of the frozen netlist's cells and
# macros over the core, core at 1.6:1 with its long side west to east
# (die 2,669.28 x 1,678.32 um, core 2,649.12 x 1,655.64 um)
[[goal]]
figure = "die_area_um2"
min = 4479000
max = 4481000

[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 1.59
max = 1.61
