# Detailed routing and antenna repair on the routed nets
set ::clock_tree_built 1
source flow/setup.tcl
open_stage 11_grt
source flow/route_layers.tcl

file mkdir $build/reports
# FLOW_DRT_ITERATIONS caps the router's search rounds of a dirty pass.
set iterations 64
if {[info exists ::env(FLOW_DRT_ITERATIONS)]} {
    set iterations $::env(FLOW_DRT_ITERATIONS)
    puts "12_drt: detailed routing stops after $iterations rounds"
}
set route_args [list -or_seed 1 \
    -droute_end_iter $iterations -verbose 1 -drc_report_iter_step 5 \
    -output_drc $build/reports/drt_drc.rpt]
detailed_route {*}$route_args

# At most three rounds of antenna repair, each routed again.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas -iterations 1 -ratio_margin 10
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $build/reports/drt_antennas.txt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $build/12_drt.odb
