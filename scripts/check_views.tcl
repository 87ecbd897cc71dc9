# Port timing at one corner, for scripts/check_views.py (make check-views)
#
# The flat side (CHECK_SIDE flat, openroad) times the final database with the
# corner's SPEF. The model side (CHECK_SIDE model, sta) times a wrapper that
# holds the hand-off Liberty cell and nothing else. Both read the same mode
# SDC and are driven alike, so the only difference left is the Liberty model
# standing in for the block.
proc fail {message} {
    puts "check-views: FAIL, $message"
    exit 1
}

foreach name {CHECK_SIDE CHECK_CORNER CHECK_SDC CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set ::clock_tree_built 1
if {[info exists ::env(CHECK_THREADS)] && [info commands set_thread_count] ne ""} {
    set_thread_count $::env(CHECK_THREADS)
}

# kit libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
        $sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
        $sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib] \
    typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
        $sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]]
if {![dict exists $corner_libs $corner]} {
    fail "unknown corner $corner"
}
foreach lib [dict get $corner_libs $corner] {
    if {![file exists $lib]} {
        fail "$lib does not exist"
    }
    read_liberty $lib
}

# design
if {$side eq "flat"} {
    foreach name {CHECK_DB CHECK_SPEF} {
        if {![info exists ::env($name)] || ![file exists $::env($name)]} {
            fail "$name is not set or names no file"
        }
    }
    read_db $::env(CHECK_DB)
} elseif {$side eq "model"} {
    foreach name {CHECK_LIB CHECK_WRAPPER} {
        if {![info exists ::env($name)] || ![file exists $::env($name)]} {
            fail "$name is not set or names no file"
        }
    }
    read_liberty $::env(CHECK_LIB)
    read_verilog $::env(CHECK_WRAPPER)
    link_design dsrx_wrapper
} else {
    fail "CHECK_SIDE is $side, not flat or model"
}
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
if {$side eq "flat"} {
    read_spef $::env(CHECK_SPEF)
}

set out [open $::env(CHECK_OUT) w]

# input drivers
# The views are written with each input's driving cell replaced by the slew it
# gives, so the arcs start at the pin. Both sides are timed the same way, with
# the flat side's slews. With the SDC's sg13g2_buf_2 left in place it drives
# the lumped pin capacitance of the model but the RC net of the flat database,
# 0.10 ns slower into clk_core at the slow corner in run7, and that delay
# belongs to whatever drives the pin in the chip.
if {$side eq "flat"} {
    foreach port [all_inputs] {
        set slews [list [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
        puts $out "slew [get_full_name $port] [join $slews]"
        dict set input_slews [get_full_name $port] $slews
    }
} else {
    if {![info exists ::env(CHECK_SLEWS)] || ![file exists $::env(CHECK_SLEWS)]} {
        fail "CHECK_SLEWS is not set or names no file"
    }
    set slew_file [open $::env(CHECK_SLEWS)]
    foreach line [split [read $slew_file] "\n"] {
        if {[lindex $line 0] eq "slew"} {
            dict set input_slews [lindex $line 1] [lrange $line 2 3]
        }
    }
    close $slew_file
}
foreach port [all_inputs] {
    if {![dict exists $input_slews [get_full_name $port]]} {
        fail "no slew for input [get_full_name $port]"
    }
    lassign [dict get $input_slews [get_full_name $port]] rise fall
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    set_input_transition -rise $rise $port
    set_input_transition -fall $fall $port
}

foreach port [get_ports *] {
    puts $out "port [get_full_name $port] [get_property $port direction]"
    if {$side eq "model" && [get_pins -quiet u_dsrx/[get_full_name $port]] eq ""} {
        puts $out "nopin [get_full_name $port]"
    }
}

# ports left out, with the reason
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        puts $out "skip $name clock"
    } elseif {[get_property $port direction] in {power ground}} {
        puts $out "skip $name supply"
    } elseif {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
        puts $out "skip $name case"
    }
}

# Figures per port and clock, from the worst path of each kind. Slacks are not
# compared, because the SDC sets port delays against the clock pin of a
# register inside the block (at_mean_arrival). In the wrapper that reference
# falls on the model's clock pin, so the two sides start from different
# points. A figure is read at the port and does not depend on the port delay.
#   setup    capture edge minus the latest allowed arrival at the input
#   hold     earliest allowed arrival at the input minus the capture edge
#   out_max  latest arrival at the output after the launch edge at time zero
#   out_min  earliest arrival there
# Setup and hold include the clock uncertainty, alike on both sides. An input
# under set_max_delay (the resets) is taken from time zero, and check_views.py
# leaves it out of the comparison.
# The capture edge is not reported, so it is taken as the edge of the target
# clock nearest to the required time with the clock latency and check margin
# taken out. What is left over is uncertainty and pessimism removal, well
# under half a period.
set ::time_scale [sta::time_ui_sta 1.0]
proc capture_time {end} {
    if {[$end is_path_delay]} {
        return 0.0
    }
    set clock [$end target_clk]
    set period [expr {[$clock period] / $::time_scale}]
    set edge [expr {[[$end target_clk_edge] time] / $::time_scale}]
    set estimate [expr {([$end data_required_time] - [$end target_clk_delay]) / $::time_scale}]
    if {[$end min_max] eq "max"} {
        set estimate [expr {$estimate + [$end margin] / $::time_scale}]
    } else {
        set estimate [expr {$estimate - [$end margin] / $::time_scale}]
    }
    return [expr {$edge + $period * round(($estimate - $edge) / $period)}]
}

proc end_kind {end} {
    if {[$end is_path_delay]} {
        return path_delay
    } elseif {[$end is_output_delay]} {
        return output_delay
    } elseif {[$end is_check]} {
        return check
    }
    return other
}

proc input_figures {out set port clock} {
    set worst [dict create]
    foreach end [find_timing_paths -from $port -to $clock -path_delay min_max \
            -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set points [get_property $end points]
        set port_arrival [get_property [lindex $points 0] arrival]
        set slack [get_property $end slack]
        if {[$end min_max] eq "max"} {
            set kind setup
            set figure [expr {[capture_time $end] - ($port_arrival + $slack)}]
        } else {
            set kind hold
            set figure [expr {($port_arrival - $slack) - [capture_time $end]}]
        }
        if {![dict exists $worst $kind] || $figure > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $figure [end_kind $end]]
        }
    }
    dict for {kind value} $worst {
        puts $out [format "figure %s %s %s %s %.4f %s" $set $kind [get_full_name $port] \
            [get_name $clock] {*}$value]
    }
}

proc output_figures {out set port clock} {
    set worst [dict create]
    foreach end [find_timing_paths -from $clock -to $port -path_delay min_max \
            -group_path_count 1 -endpoint_path_count 1] {
        set figure [get_property [lindex [get_property $end points] end] arrival]
        set kind [expr {[$end min_max] eq "max" ? "out_max" : "out_min"}]
        set better [expr {$kind eq "out_max" ? 1 : -1}]
        if {![dict exists $worst $kind]
                || $better * ($figure - [lindex [dict get $worst $kind] 0]) > 0} {
            dict set worst $kind [list $figure [end_kind $end]]
        }
    }
    dict for {kind value} $worst {
        puts $out [format "figure %s %s %s %s %.4f %s" $set $kind [get_full_name $port] \
            [get_name $clock] {*}$value]
    }
}

proc port_figures {out set} {
    foreach port [get_ports *] {
        if {[get_full_name $port] in $::clock_ports} {
            continue
        }
        foreach clock [all_clocks] {
            if {[get_property $port direction] eq "input"} {
                input_figures $out $set $port $clock
            } elseif {[get_property $port direction] eq "output"} {
                output_figures $out $set $port $clock
            }
        }
    }
}

# The model holds no on-chip variation, because write_timing_model leaves the
# SDC's derates out of its arcs, and the chip applies its own derate on top of
# the model. Both sides are therefore compared with the derates removed. The
# flat side is also timed with them first, so that the report can give the
# share of OCV the model leaves to the chip.
if {$side eq "flat"} {
    port_figures $out derated
}
unset_timing_derate
port_figures $out plain
puts $out "end"
close $out
