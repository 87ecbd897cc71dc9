# SRAM clock branch lead on a final database, at one corner a session
#
# LEAD_DB is the database, LEAD_SPEF its extraction at LEAD_CORNER (slow or
# fast) and LEAD_SDC the mode's constraints. The lead is the registers' mean
# clock arrival less the latest SRAM clock arrival, late at the slow corner and
# early at the fast one, as the tree stage measures it on estimates. The fast
# lead must be at least 0.45 ns, the plan's figure.
set corner $::env(LEAD_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $sram_dir/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
        $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $sram_dir/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
        $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]]
foreach path [list $::env(LEAD_DB) $::env(LEAD_SPEF) {*}$::env(LEAD_SDC) {*}[dict get $libraries $corner]] {
    if {![file isfile $path]} {
        error "sram_lead: $path does not exist"
    }
}
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db $::env(LEAD_DB)
set ::clock_tree_built 1
foreach sdc $::env(LEAD_SDC) {
    read_sdc $sdc
}
read_spef $::env(LEAD_SPEF)
set_propagated_clock [all_clocks]

set min_max [dict get {slow max fast min} $corner]
set sram_latest -1e9
set sum 0.0
set count 0
set srams 0
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_${min_max}_rise]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
        set sram_latest [expr {max($sram_latest, $arrival)}]
        incr srams
    } elseif {![string match sg13g2_slgcp* $cell]} {
        set sum [expr {$sum + $arrival}]
        incr count
    }
}
if {$srams != 20 || $count == 0} {
    error "sram_lead: found $srams SRAM clock pins and $count register clock pins"
}
set hold [get_property [lindex [find_timing_paths -path_delay min -to [get_pins -of_objects \
    [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]] 0] slack]
puts [format "sram_lead: %s corner, register mean %.3f ns, latest SRAM %.3f ns, lead %.3f ns, worst SRAM input hold slack %.3f ns" \
    $corner [expr {$sum / $count}] $sram_latest [expr {$sum / $count - $sram_latest}] $hold]
if {$corner eq "fast" && $sum / $count - $sram_latest < 0.45} {
    puts "sram_lead: FAIL, the fast-corner lead is under 0.45 ns"
    exit 1
}
