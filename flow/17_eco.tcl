# Third round of the routed ECO, on the second round's final database
#
# The second round's rerouted nets can again come out slower than their
# estimate (run11: +0.103 ns estimated, -0.061 ns extracted on one endpoint),
# so this round repeats it on the extraction of the second round's final
# database.
set ::clock_tree_built 1
source flow/setup.tcl
source flow/extract.tcl
open_stage 16_final
source flow/route_layers.tcl
source flow/repair.tcl
source flow/eco_fixes.tcl
source flow/eco_round.tcl
set_propagated_clock [all_clocks]

file mkdir $build/reports
if {![grt::have_routes]} {
    error "17_eco: the final database holds no global route, which the incremental route needs"
}
remove_fillers
set before [eco_snapshot]
global_route -start_incremental

estimate_parasitics -placement
read_corners $build/eco/16_final
eco_repair 17_eco $build/reports/eco3
eco_reroute 17_eco $before $build/reports/eco3
write_db $build/17_eco.odb
