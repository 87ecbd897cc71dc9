# Fixes of the routed ECO that the resizer does not make on its own
#
# The resizer judges a net by a Steiner tree of its pins. A net that the
# router took round an SRAM row is up to 3.6 times longer, extracted, than
# that tree says (run6: 214 nets over 60 fF, median 1.13, tenth largest 2.2),
# so repair_design saw these nets' transition misses on the extracted wires
# and left them, since its own estimate of a buffered net showed nothing to
# gain. The fixes here are placed by rule from the extracted figures instead.

# Index of the routed cells' pins by the timer's name.
proc eco_iterm {pin} {
    set block [ord::get_db_block]
    set name [get_full_name $pin]
    set cut [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]]
    if {$inst eq "NULL"} {
        error "eco_iterm: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco_iterm: no pin $name"
    }
    return $iterm
}

# Driver pins (timer objects) of nets over the transition or load limit in a
# violator report of report_check_types. A line that names a pin and does not
# parse stops the stage.
proc eco_limit_drivers {report} {
    set drivers [dict create]
    set section ""
    set f [open $report]
    while {[gets $f line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
            set section $kind
            continue
        }
        if {![string match *VIOLATED* $line] || $section eq "fanout"} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            close $f
            error "eco_limit_drivers: cannot read '$line' in $report"
        }
        if {$section eq ""} {
            close $f
            error "eco_limit_drivers: violation outside a section in $report"
        }
        set pin [get_pins $name]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name $driver] $section
        }
    }
    close $f
    return $drivers
}

# Driver pins on paths that miss setup (or come within margin of it) whose
# output transition is over the given figure: a slow edge on a routed wire.
proc eco_slow_path_drivers {margin min_slew} {
    set drivers [dict create]
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    foreach path_end $ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            if {[get_property $pin slew_max] > $min_slew} {
                dict set drivers [get_full_name $pin] path
            }
        }
    }
    return [list [llength $ends] $drivers]
}

# A buffer beside each listed driver takes over the driver's loads. An SRAM
# output gets its buffer just outside the macro's pin edge, a small buffer is
# sized up instead, and a strong buffer that already drives the net gets a
# second one halfway to its loads.
proc eco_buffer_drivers {stage drivers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    set resized 0
    set index 0
    set small {}
    dict for {name reason} $drivers {
        set iterm [eco_iterm [get_pins $name]]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set net [$iterm getNet]
        set loads {}
        set lx 0
        set ly 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            set box [$load getBBox]
            set lx [expr {$lx + ([$box xMin] + [$box xMax]) / 2.0}]
            set ly [expr {$ly + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
            puts "$stage: $name ($reason) drives a port or nothing, left"
            continue
        }
        set lx [expr {$lx / [llength $loads]}]
        set ly [expr {$ly / [llength $loads]}]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set cell sg13g2_buf_8
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set macro_box [$inst getBBox]
            if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
                set y [expr {[$macro_box yMin] - 6 * $dbu}]
            } else {
                set y [expr {[$macro_box yMax] + 6 * $dbu}]
            }
            set cell sg13g2_buf_4
        } elseif {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
            lappend small [$inst getName]
            continue
        } elseif {[regexp {^sg13g2_buf_(8|16)$} $master]} {
            set x [expr {($x + $lx) / 2.0}]
            set y [expr {($y + $ly) / 2.0}]
        }
        set buffer_name eco_drive_$index
        incr index
        insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $cell \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name $buffer_name -net_name $buffer_name
        incr inserted
    }

    # Small buffers are sized up after every insertion, since an insertion on
    # extracted nets after replace_cell stops with EST-0104 (run8).
    foreach name $small {
        replace_cell [get_cells $name] sg13g2_buf_8
        incr resized
    }
    puts "$stage: [dict size $drivers] drivers: $inserted buffers inserted, $resized buffers sized up"

    # With a buffer sized up and none inserted before it, the next
    # repair_design stopped with EST-0104 (run12, third round). The extraction
    # is then read again over fresh placement estimates.
    if {$inserted == 0 && $resized > 0} {
        if {![info exists ::extraction_read]} {
            error "$stage: no extraction has been read to read again"
        }
        estimate_parasitics -placement
        read_corners $::extraction_read
    }
}

# Register clock pins with a slow extracted edge. The tree stage hangs every
# register on a leaf net, so these are only counted here. In run6 and run7,
# registers clocked from an upper net of the tree read up to 277 ps at the
# typical corner against the 150 ps limit (326 ps at the slow corner).
proc eco_report_register_clocks {stage max_slew} {
    set count 0
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $max_slew} {
            incr count
        }
    }
    puts [format "%s: %d register clock pins over %.2f ns at the slow corner, worst %.3f ns at %s" \
        $stage $count $max_slew $worst $worst_pin]
}
