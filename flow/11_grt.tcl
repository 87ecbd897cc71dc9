# Global routing, repair on its parasitics, and antenna repair
set ::clock_tree_built 1
source flow/setup.tcl
open_stage 10_cts
source flow/route_layers.tcl

file mkdir $build/reports
pin_access
# The router stops with an error while overflow remains, so that detailed
# routing starts only from a clean global route. FLOW_ALLOW_OVERFLOW=1 lets a
# dirty pass go on, and its run record says so.
set grt_args [list -verbose -congestion_report_file $build/reports/grt_congestion.rpt]
if {[info exists ::env(FLOW_ALLOW_OVERFLOW)] && $::env(FLOW_ALLOW_OVERFLOW)} {
    puts "11_grt: FLOW_ALLOW_OVERFLOW is set, global routing may end with overflow after 10 rip-up rounds"
    lappend grt_args -allow_congestion -congestion_iterations 10
} else {
    lappend grt_args -congestion_iterations 50
}
global_route {*}$grt_args

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Electrical and timing repair on the global route, with the hold of the shift
# paths repaired too (scan_en free), then the changed nets routed again.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 5 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair.rpt

# Antenna diodes where a net's ratio is within 30% of the limit.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -scenes slow -digits 3 -fields {slew cap fanout} > $build/reports/grt_setup.txt
report_checks -path_delay min -group_path_count 10 -scenes fast -digits 3 > $build/reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_drv.txt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

global_connect
write_db $build/11_grt.odb
