# Global placement
source flow/setup.tcl
open_stage 06_pdn

set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# One timing-driven reweight at 30% overflow, because each one costs a repair
# of the whole design. CI places without timing (GPL_MODE=wirelength in make),
# which saves about half an hour and checks the same floorplan and scan targets.
source $build/gpl_mode.tcl
set timing_args {}
if {$gpl_mode eq "timing"} {
    set timing_args {-timing_driven -timing_driven_net_reweight_overflow {30}}
} elseif {$gpl_mode ne "wirelength"} {
    error "07_gpl: unknown placement mode $gpl_mode"
}
global_placement {*}$timing_args -routability_driven -density 0.55 -pad_left 1 -pad_right 1

source flow/scan_chains.tcl
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $build/07_gpl.odb
