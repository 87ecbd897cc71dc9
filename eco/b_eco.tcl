# Revision B: hold and transition ECO on a routed database
#
# Round 1 starts from revision A's final database and its extraction. Each
# later round starts from the last round's filled database and its own
# extraction (eco/b_final.tcl), since nets that this script changes are judged
# on placement estimates until they are routed and extracted.
set ::clock_tree_built 1
source flow/setup.tcl
source flow/extract.tcl
source flow/repair.tcl
source flow/eco_fixes.tcl
source flow/eco_round.tcl

set round $::env(B_ROUND)
if {$round == 1} {
    set start $build/final.odb
    set parasitics $build/results/final
} else {
    set start $build/b/[expr {$round - 1}]_final.odb
    set parasitics $build/b/[expr {$round - 1}]_final
}
set stage b_eco_$round
set prefix $build/b/reports/${round}_eco
file mkdir $build/b/reports

read_db $start
read_sdc flow/dsrx_func.sdc
read_sdc eco/dsrx_b.sdc
source flow/wire_rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source flow/route_layers.tcl
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
    error "$stage: $start holds no global route, which the incremental route needs"
}

remove_fillers
set before [eco_snapshot]
global_route -start_incremental

set block [ord::get_db_block]
estimate_parasitics -placement

# Macros, flops and the clock tree stay as they are. No flop size is open to
# the resizer, and the clock nets and the buffers that drive them are held.
# The clock gates stay free, since a held cell's data pins could not be
# buffered (ODB-1211), and they have no other size anyway.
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
puts "$stage: [llength $flop_masters] flop masters kept from the resizer, [llength $held] clock buffers and [llength $clock_nets] clock nets held"

estimate_parasitics -placement
read_corners $parasitics

# Transition and load misses at the B limit: the rule-placed buffers first
# (flow/eco_fixes.tcl), then the resizer with a 15% margin for the routes.
# Small buffers that drive a miss are left to the resizer, which sizes them
# up, because replace_cell outside the resizer leaves the extracted nets in a
# state that stops the next buffer insertion (EST-0104).
eco_report_stage $stage "routed, extracted, B constraints"
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv_before.txt
set drivers [dict create]
dict for {name reason} [eco_limit_drivers ${prefix}_drv_before.txt] {
    set net [[eco_iterm [get_pins $name]] getNet]
    if {[$net getSigType] eq "CLOCK"} {
        puts "$stage: $name drives a clock net, left as it is"
        continue
    }
    if {[regexp {^sg13g2_buf_(1|2|4)$} [[[[eco_iterm [get_pins $name]] getInst] getMaster] getName]]} {
        continue
    }
    dict set drivers $name $reason
}
eco_buffer_drivers $stage $drivers
eco_report_stage $stage "buffered by rule"

# The test inputs are constant in functional mode, and the resizer passes
# over constant nets, so it sees the scan enable and test mode trees (shift
# mode's nets) only with the two inputs left free.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]
eco_report_stage $stage "after repair_design"

# Setup, then hold with the B uncertainty and a 30 ps margin, scan paths too,
# then setup again.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
isolate_scan_inputs $stage 0.03
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 3 -skip_last_gasp
report_rebuffer_chains $stage
eco_report_stage $stage "repaired, before legalisation"

foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $clock_nets {
    $net setDoNotTouch 0
}

eco_reroute $stage $before $prefix
write_db $build/b/${round}_eco.odb
