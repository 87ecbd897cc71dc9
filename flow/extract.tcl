# Extraction helper of the ECO and final stages, kept apart from flow/setup.tcl
# so that a change here reruns only the stages that use it.

# Extraction of the routed wires with the kit's rules, written nominal and
# scaled to the slow (resistance and capacitance x 1.12) and fast (x 0.88)
# extraction corners, which lie about 11% from nominal, and read at the
# matching Liberty corner. PREFIX_nominal.spef, _slow.spef and _fast.spef.
set ::rc_slow 1.12
set ::rc_fast 0.88
set ::spef_sample 1000
proc spef_total_cap {file count} {
    set total 0.0
    set nets 0
    set channel [open $file]
    while {$nets < $count && [gets $channel line] >= 0} {
        if {[string match "*D_NET *" $line]} {
            set total [expr {$total + [lindex $line 2]}]
            incr nets
        }
    }
    close $channel
    if {$nets < $count} {
        error "extract_corners: $file holds $nets nets, fewer than $count"
    }
    return $total
}
proc extract_corners {prefix} {
    if {![info exists ::process_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner_defined 1
    }
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef ${prefix}_nominal.spef
    adjust_rc -res_factor $::rc_slow -cc_factor $::rc_slow -gndc_factor $::rc_slow
    write_spef ${prefix}_slow.spef
    # adjust_rc scales from the extracted values, not from the last scaling
    # (a factor of 0.88 / 1.12 here gave 0.786 of nominal on a trial block).
    adjust_rc -res_factor $::rc_fast -cc_factor $::rc_fast -gndc_factor $::rc_fast
    write_spef ${prefix}_fast.spef
    # The scaling must show in the files: total capacitance of the first
    # thousand nets against the nominal extraction.
    set nominal [spef_total_cap ${prefix}_nominal.spef $::spef_sample]
    foreach corner {slow fast} {
        set ratio [expr {[spef_total_cap ${prefix}_${corner}.spef $::spef_sample] / $nominal}]
        set want [set ::rc_$corner]
        puts [format "extract_corners: %s capacitance %.3f of nominal" $corner $ratio]
        if {abs($ratio - $want) > 0.01} {
            error [format "extract_corners: the %s extraction holds %.3f of the nominal capacitance, not %.2f" $corner $ratio $want]
        }
    }
    read_spef -corner slow ${prefix}_slow.spef
    read_spef -corner fast ${prefix}_fast.spef
}

# Reads the slow and fast files that extract_corners wrote.
proc read_corners {prefix} {
    foreach corner {slow fast} {
        if {![file exists ${prefix}_${corner}.spef]} {
            error "read_corners: ${prefix}_${corner}.spef does not exist"
        }
        read_spef -corner $corner ${prefix}_${corner}.spef
    }
    set ::extraction_read $prefix
}
