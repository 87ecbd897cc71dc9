# dsrx revision B sign-off configuration: the hold and transition ECO on
# revision A's final database, under the same limits and B's own targets
include = "signoff/dsrx.limits.toml"
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/results/1_synth.v"
odb = "$build/b/final.odb"
gds = "$build/b/final.gds"

# B targets: hold uncertainty of 60 ps on every clock. The transition limit
# of 0.8 ns is set by eco/dsrx_b.sdc, since the limits file fixes 1.2 ns.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.06, 0.22]

[[timing.clock]]
name = ["clk_ref"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.22]

# modes, each with the B constraints read after its own
[[mode]]
name = "func"
sdc = ["flow/dsrx_func.sdc", "eco/dsrx_b.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dsrx_shift.sdc", "eco/dsrx_b.sdc"]

# Revision A's final database is the start: its logic, clock tree, pins and
# outline must be unchanged but for added buffers and new sizes.
[frozen]
start = "$build/final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]

# The ECO may touch at most 4% of the instances.
[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100 / placed_cells"
max = 4

# memories
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_los.toggle"]
reason = "the watchdog samples the core's traffic toggle, which flips at most once in 28 core cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_los.ref_los"]
reason = "loss of signal is a level that the core only reports"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ref_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own domain's synchroniser"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the scan outputs low"

# power from the workload run
[power]
workload = "test=workload"

# DRC on the main rule set, as a release judges a block of over 10,000 cells.
[decks]
extra_rules = false
