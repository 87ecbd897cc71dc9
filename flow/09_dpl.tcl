# Detailed placement and the placed timing report
source flow/setup.tcl
open_stage 08_repair

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 10 -scenes slow -digits 3 \
    -fields {slew cap fanout} > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3 > $build/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_drv.txt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

global_connect
write_db $build/09_dpl.odb
