# Congestion estimate of the placed design, with the routing stages' tracks
# and layer adjustments. It writes only a report.
source flow/setup.tcl
open_stage 09_dpl
source flow/route_layers.tcl

file mkdir $build/reports
# A few rip-up rounds are enough for an estimate, and the full 50 take hours here.
global_route -allow_congestion -congestion_iterations 5 -verbose \
    -congestion_report_file $build/reports/place_congestion.rpt
