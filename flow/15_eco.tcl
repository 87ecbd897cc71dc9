# Second round of the routed ECO, on the first round's final database
#
# The first round's rerouted nets were estimated from the placement while it
# repaired them, and their routes can again run longer than that estimate.
# This round takes the fill out, reads the extraction of the first round's
# final database (flow/extract_db.tcl, in a session of its own), and repeats
# the rule-placed buffers and the repairs on it; the final stage after it
# fills and extracts again.
set ::clock_tree_built 1
source flow/setup.tcl
source flow/extract.tcl
open_stage 14_final
source flow/route_layers.tcl
source flow/repair.tcl
source flow/eco_fixes.tcl
source flow/eco_round.tcl
set_propagated_clock [all_clocks]

file mkdir $build/reports
if {![grt::have_routes]} {
    error "15_eco: the final database holds no global route, which the incremental route needs"
}
remove_fillers
set before [eco_snapshot]
global_route -start_incremental

estimate_parasitics -placement
read_corners $build/eco/14_final
eco_repair 15_eco $build/reports/eco2
eco_reroute 15_eco $before $build/reports/eco2
write_db $build/15_eco.odb
