# Revision B, after each ECO round: fill, the round's final database, its
# netlist and DEF, extraction and the routed timing reports
set ::clock_tree_built 1
source flow/setup.tcl
source flow/extract.tcl

set round $::env(B_ROUND)
read_db $build/b/${round}_eco.odb
read_sdc flow/dsrx_func.sdc
read_sdc eco/dsrx_b.sdc
source flow/wire_rc.tcl

# Fill cells only: the kit's decap cells break rule M1.b beside routed Metal1.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set prefix $build/b/${round}_final
write_db $prefix.odb
write_def $prefix.def
write_verilog $prefix.v
write_sdc -no_timestamp $prefix.sdc

set_propagated_clock [all_clocks]
extract_corners $prefix

file mkdir $build/b/reports
set reports $build/b/reports/${round}_final
report_checks -path_delay max -group_path_count 10 -scenes slow -digits 3 -fields {slew cap fanout} > ${reports}_setup.txt
report_checks -path_delay min -group_path_count 10 -scenes fast -digits 3 > ${reports}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_drv.txt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
