# Revision B, last round: nets within 2% of the transition limit and SRAM
# outputs within 2% of their load limit
#
# The rounds of eco/b_eco.tcl repair what the flow's extraction reads over a
# limit. The sign-off extracts the layout again, and the two can differ by a
# few picoseconds or a fraction of a femtofarad, so this round buffers what
# lies within 2% of a limit on the last round's extraction. The margin is the
# resolution of the flow's violator report, 1 fF of 64 fF (1.6%) and 0.01 ns
# of 0.8 ns (1.3%), since the sign-off has read the same capacitance and
# faster edges in every run (plan, Routed ECO thresholds).
set ::clock_tree_built 1
source flow/setup.tcl
source flow/extract.tcl
source flow/repair.tcl
source flow/eco_fixes.tcl
source flow/eco_round.tcl

set round $::env(B_ROUND)
set parasitics $build/b/[expr {$round - 1}]_final
set stage b_touch_up_$round
set prefix $build/b/reports/${round}_eco
file mkdir $build/b/reports

read_db $parasitics.odb
read_sdc flow/dsrx_func.sdc
read_sdc eco/dsrx_b.sdc
source flow/wire_rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source flow/route_layers.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# flops, clock nets and clock buffers held as in the other rounds
set flop_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isSequential]} {
            lappend flop_masters [$master getName]
        }
    }
}
set_dont_use $flop_masters
set held {}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend held $inst
        }
    }
}
foreach inst $held {
    $inst setDoNotTouch 1
}
foreach net $clock_nets {
    $net setDoNotTouch 1
}

remove_fillers
set before [eco_snapshot]
global_route -start_incremental
estimate_parasitics -placement
read_corners $parasitics
eco_report_stage $stage "routed, extracted, B constraints"

# Transition within 2% of the limit. Small buffers are sized up by the
# resizer below, as in the other rounds.
set_max_transition 0.784 [current_design]
report_check_types -max_slew -violators > ${prefix}_slew_near.txt
set drivers [dict create]
dict for {name reason} [eco_limit_drivers ${prefix}_slew_near.txt] {
    set iterm [eco_iterm [get_pins $name]]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
    }
    if {[regexp {^sg13g2_buf_(1|2|4)$} [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    dict set drivers $name $reason
}

# SRAM outputs over 98% of their Liberty load limit of 0.064 pF. The
# resizer's violator report leaves out a miss of under a femtofarad, so each
# output net's total capacitance is read from report_net.
set net_report ${prefix}_sram_nets.txt
file delete $net_report
set sram_outputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            lappend sram_outputs [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]
            report_net -digits 5 [get_full_name [get_nets -of_objects $pin]] >> $net_report
        }
    }
}
set capacitance [dict create]
set channel [open $net_report]
while {[gets $channel line] >= 0} {
    if {[regexp {^Net (\S+)} $line -> net_name]} {
        continue
    }
    if {[regexp {^ Total capacitance: ([0-9.]+)(-([0-9.]+))?} $line -> low - high]} {
        dict set capacitance $net_name [expr {$high eq "" ? $low : $high}]
    }
}
close $channel
if {[dict size $capacitance] != [llength $sram_outputs] / 2} {
    error "$stage: read [dict size $capacitance] SRAM output nets of [expr {[llength $sram_outputs] / 2}] in $net_report"
}
set near_sram 0
foreach {pin_name net_name} $sram_outputs {
    if {[dict get $capacitance $net_name] > 0.98 * 0.064} {
        dict set drivers $pin_name capacitance
        incr near_sram
    }
}
puts "$stage: [dict size $drivers] drivers near a limit, $near_sram of them SRAM outputs"
eco_buffer_drivers $stage $drivers

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 0 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_max_transition 0.8 [current_design]
eco_report_stage $stage "after repair_design"

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 3 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
eco_report_stage $stage "repaired, before legalisation"

foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $clock_nets {
    $net setDoNotTouch 0
}

eco_reroute $stage $before $prefix
write_db $build/b/${round}_eco.odb
