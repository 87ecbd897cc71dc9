# Hand-off views of the final database for one corner: VIEW_CORNER is slow,
# fast or typ. Each corner runs in a session of its own with only that corner's
# Liberty loaded, since with several loaded the fast view took the slow
# corner's header and its clock-to-output.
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
        $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib] \
    typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $sram_dir/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
        $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]]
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
# The extraction writes slow and fast corners and the nominal extraction they
# are scaled from. There is no typical RC corner, so the typical view is timed
# with the nominal extraction, which is also the hand-off dsrx.spef.
set spef_corner [dict get {slow slow fast fast typ nominal} $view_corner]
read_spef ${view_prefix}_${spef_corner}.spef

file mkdir $view_dir
# The abstract and the netlist are the same at every corner.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/dsrx.lef
    write_verilog $view_dir/dsrx.v
    write_sdc -no_timestamp $view_dir/dsrx.sdc
    file copy -force ${view_prefix}_nominal.spef $view_dir/dsrx.spef
}

# input drivers
# write_timing_model keeps the SDC's driving cell, so every arc held the delay
# of sg13g2_buf_2 into its input pin, which whatever drives the pin adds again
# (0.74 ns of clock-to-output on clk_core at the slow corner in run7). Each
# input keeps the slew that the driver gives it and loses the driver.
# set_drive_cell_cmd with no cell is the only way OpenSTA removes one. The
# slews are found with the SDC's set_load in place, and OpenSTA keeps it in
# the input pin capacitance of the model (0.02 pF more on clk_core).
foreach port [all_inputs] {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    set_input_transition -rise $rise $port
    set_input_transition -fall $fall $port
}
write_timing_model -library_name dsrx_$view_corner $view_dir/dsrx_$view_corner.lib
if {$view_corner ne "typ"} {
    file copy -force ${view_prefix}_${view_corner}.spef $view_dir/dsrx_${view_corner}.spef
}
