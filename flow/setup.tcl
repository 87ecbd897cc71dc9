# Paths, libraries and corners shared by every stage
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set buffer_macro RM_IHPSG13_2P_256x16_c2_bm_bist
set bitmap_macro RM_IHPSG13_1P_256x64_c2_bm_bist

set_thread_count $::env(FLOW_THREADS)

# corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${buffer_macro}_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${bitmap_macro}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${buffer_macro}_fast_1p32V_m55C.lib
read_liberty -corner fast $sram_dir/lib/${bitmap_macro}_fast_1p32V_m55C.lib

# Instances of a master, in slice order (u_slice_2 before u_slice_10).
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Reads the stage's starting database with its constraints and wire model.
proc open_stage {name} {
    read_db $::build/$name.odb
    read_sdc flow/dsrx_func.sdc
    source flow/wire_rc.tcl

    # Keep repair off the clock gates, the hold latch and the double-drive reset flop, as the kit's own flow does.
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}
