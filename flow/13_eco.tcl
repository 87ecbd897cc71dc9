# Timing and electrical ECO on the routed database, judged on extracted wires
#
# In run5 the repairs before detailed routing saw global-route estimates, and
# the routed design, extracted, broke the 1.2 ns transition limit at 148 pins
# and missed setup by up to 1.024 ns. This stage extracts the routed wires,
# scales them to the slow and fast extraction corners, repairs transition,
# capacitance, setup and hold on them, places only the new and resized cells,
# and routes the changed nets again.
set ::clock_tree_built 1
source flow/setup.tcl
source flow/extract.tcl
open_stage 12_drt
source flow/route_layers.tcl
source flow/repair.tcl
source flow/eco_fixes.tcl
set_propagated_clock [all_clocks]

file mkdir $build/eco $build/reports
if {![grt::have_routes]} {
    error "13_eco: the routed database holds no global route, which the incremental route needs"
}


proc report_stage {label} {
    puts "13_eco: $label"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout
}
# Cells as routed: after the repairs, only new and resized cells move, and
# only the nets on their pins and on moved cells are routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Changed nets get their parasitics from the placement, and the others keep
# the extracted ones, which flow/extract_db.tcl wrote in a session of its own.
# Both are read before any net changes (EST-0104 otherwise). With
# global-route estimates repair stopped on a new net with GRT-0183, and with
# the extraction alone it ended worse after routing (run6b, -1.256 ns against
# -0.871 ns).
estimate_parasitics -placement
read_corners $build/eco/12_drt
report_stage "routed, extracted"
# 150 ps at typical times the smallest slow-to-typical ratio seen, 1.18
# (plan, Routed ECO thresholds)
eco_report_register_clocks 13_eco 0.17
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_drv_before.txt
report_checks -path_delay max -group_path_count 10 -scenes slow -digits 3 -fields {slew cap fanout} > $build/reports/eco_setup_before.txt


# Nets over the transition or load limit on their extracted wires, and slow
# edges (over 0.4 ns) on paths within 0.1 ns of missing setup, get a buffer by
# rule beside their driver (flow/eco_fixes.tcl says why the resizer leaves
# them). The limits are read from the report just written.
set eco_drivers [eco_limit_drivers $build/reports/eco_drv_before.txt]
lassign [eco_slow_path_drivers 0.1 0.4] near_ends path_drivers
puts "13_eco: [dict size $eco_drivers] drivers over a limit, [dict size $path_drivers] slow drivers on $near_ends paths within 0.1 ns"
set eco_drivers [dict merge $path_drivers $eco_drivers]
eco_buffer_drivers 13_eco $eco_drivers
report_stage "routed, extracted, buffered by rule"

# Transition and load with 15% margin, since the sign-off's slow corner may
# read the wires a little longer than these scaled ones.
# No sg13g2_buf_1 for its repairs: it counts antenna diodes against the
# fanout limit and splits such nets on placement estimates, and in run16 a
# sg13g2_buf_1 it added drove about 600 um of routed wire and six diodes at
# 1.46 ns. The rule above sizes drivers before this repair, so it never
# sees the buffers that the repair adds.
set_dont_use {sg13g2_buf_1}
repair_design -slew_margin 15 -cap_margin 15
unset_dont_use {sg13g2_buf_1}

# Setup repair sizes and swaps only. Its rebuffering built chains of up to 36
# single buffers here, which the routed rounds cannot take out, and the rule
# above places the buffers.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10 -skip_last_gasp -skip_buffering
report_rebuffer_chains 13_eco
unset_case_analysis [get_ports scan_en]
isolate_scan_inputs 13_eco 0.03
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 3 -skip_last_gasp -skip_buffering
report_rebuffer_chains 13_eco
report_stage "repaired, before legalisation"

# Lock the routed cells that kept their master, legalise the rest among them.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on every new, resized or moved cell lose their wires and are routed again.
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed_cells 0
dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed_cells
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "13_eco: $changed_cells cells new, resized or moved, $removed_cells removed, $destroyed nets unrouted for rerouting"

global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

set route_args [list -or_seed 1 -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 \
    -output_drc $build/reports/eco_drc.rpt]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas -iterations 1 -ratio_margin 10
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $build/reports/eco_antennas.txt

# The routed timing on the new wires is read by the final stage, which
# extracts them again.
estimate_parasitics -global_routing
report_stage "after the ECO, global-route wires for the changed nets"
report_design_area

global_connect
write_db $build/13_eco.odb
