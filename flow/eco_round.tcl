# One round of the routed ECO on extracted wires, as procedures
#
# The second round (flow/15_eco.tcl) runs these on the final database of the
# first round. The first round (flow/13_eco.tcl) carries the same sequence
# written out, with the SRAM clock leaves ahead of it.

proc eco_report_stage {stage label} {
    puts "$stage: $label"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout
}

# Master, location and orientation of every cell, to find what the round changed.
proc eco_snapshot {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $before
}

# Rule-placed buffers (flow/eco_fixes.tcl), then the resizer's repairs of
# transition and load (15% margin), setup and hold, on the extracted wires of
# the unchanged nets and placement estimates of the changed ones.
proc eco_repair {stage prefix} {
    eco_report_stage $stage "routed, extracted"
    # 150 ps at typical times the smallest slow-to-typical ratio seen, 1.18
    # (plan, Routed ECO thresholds)
    eco_report_register_clocks $stage 0.17
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv_before.txt
    report_checks -path_delay max -group_path_count 10 -scenes slow -digits 3 -fields {slew cap fanout} > ${prefix}_setup_before.txt
    set drivers [eco_limit_drivers ${prefix}_drv_before.txt]
    lassign [eco_slow_path_drivers 0.1 0.4] near_ends path_drivers
    puts "$stage: [dict size $drivers] drivers over a limit, [dict size $path_drivers] slow drivers on $near_ends paths within 0.1 ns"
    eco_buffer_drivers $stage [dict merge $path_drivers $drivers]
    eco_report_stage $stage "routed, extracted, buffered by rule"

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
    report_rebuffer_chains $stage
    unset_case_analysis [get_ports scan_en]
    isolate_scan_inputs $stage 0.03
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 3 -skip_last_gasp -skip_buffering
    report_rebuffer_chains $stage
    eco_report_stage $stage "repaired, before legalisation"
}

# Only new and resized cells move; the nets on every new, resized or moved
# cell lose their wires and are routed again, with up to three rounds of
# antenna repair.
proc eco_reroute {stage before prefix} {
    set block [ord::get_db_block]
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
    puts "$stage: $changed_cells cells new, resized or moved, $removed_cells removed, $destroyed nets unrouted for rerouting"

    global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
    set route_args [list -or_seed 1 -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 \
        -output_drc ${prefix}_drc.rpt]
    detailed_route {*}$route_args
    set rounds 0
    while {[check_antennas] > 0 && $rounds < 3} {
        repair_antennas -iterations 1 -ratio_margin 10
        detailed_route {*}$route_args
        incr rounds
    }
    check_antennas -report_file ${prefix}_antennas.txt

    estimate_parasitics -global_routing
    eco_report_stage $stage "after the ECO, global-route wires for the changed nets"
    report_design_area
    global_connect
}
