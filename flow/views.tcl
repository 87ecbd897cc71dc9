# Hand-off views of the final database for one corner: VIEW_CORNER is slow or
# fast. Each corner runs in a session of its own with only that corner's
# Liberty loaded, since with both loaded the fast view took the slow corner's
# header and, by the flow's own notes, can take its clock-to-output.
set ::clock_tree_built 1
set view_corner $::env(VIEW_CORNER)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(FLOW_THREADS)

set corner_files [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $sram_dir/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
        $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $sram_dir/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
        $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]]
foreach lib [dict get $corner_files $view_corner] {
    read_liberty $lib
}
# Revision A by default; revision B passes its database, extraction prefix,
# folder and constraints.
proc view_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set view_db [view_setting VIEW_DB $build/final.odb]
set view_prefix [view_setting VIEW_PREFIX $build/results/final]
set view_dir [view_setting VIEW_DIR $build/views]
set view_sdc [view_setting VIEW_SDC flow/dsrx_func.sdc]

read_db $view_db
foreach sdc $view_sdc {
    read_sdc $sdc
}
read_spef ${view_prefix}_${view_corner}.spef

file mkdir $view_dir
# The abstract and the netlist are the same at both corners.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/dsrx.lef
    write_verilog $view_dir/dsrx.v
    write_sdc -no_timestamp $view_dir/dsrx.sdc
    file copy -force ${view_prefix}_nominal.spef $view_dir/dsrx.spef
}
write_timing_model -library_name dsrx_$view_corner $view_dir/dsrx_$view_corner.lib
file copy -force ${view_prefix}_${view_corner}.spef $view_dir/dsrx_${view_corner}.spef
