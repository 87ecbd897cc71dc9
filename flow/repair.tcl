# Rebuffer chains left by setup repair, shared by the stages that repair timing

# Setup repair can leave a chain of rebuffer cells on a path: in run3 48 in a
# row on a counter's feedback in the search, which failed by 1.56 ns once the
# tree was built, and in run6 60 in a row after the second setup pass of the
# tree stage (-2.170 ns). Chains of four or more come out after each repair.
proc rebuffer_chains {min_length} {
    set next [dict create]
    set pointed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *rebuffer* [$inst getName]]} {
            continue
        }
        set out [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        dict set next [$inst getName] ""
        if {[llength $loads] == 1 && [llength [$out getBTerms]] == 0 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
            dict set next [$inst getName] [[lindex $loads 0] getName]
            dict set pointed [[lindex $loads 0] getName] 1
        }
    }
    set chains {}
    dict for {name following} $next {
        if {[dict exists $pointed $name]} {
            continue
        }
        set chain [list $name]
        while {[dict get $next [lindex $chain end]] ne ""} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $min_length} {
            lappend chains $chain
        }
    }
    return $chains
}
# remove_buffers with an empty list, or with one list of cells, strips every
# buffer of the design (21,655 of them in a trial), so it takes the names as
# separate arguments, and the count of instances must fall by exactly the chains.
# Once the design is routed globally the chains can only be reported:
# removing them crashed the router (run7, GlobalRouter::removeNet).
proc report_rebuffer_chains {stage} {
    set chains [rebuffer_chains 4]
    puts "$stage: [llength $chains] rebuffer chains of four or more, [llength [concat {*}$chains]] cells, left in place"
    foreach chain $chains {
        puts "$stage: chain [lindex $chain 0] to [lindex $chain end], [llength $chain] cells"
    }
}

proc remove_rebuffer_chains {stage} {
    set block [ord::get_db_block]
    set chains [rebuffer_chains 4]
    set chain_cells [concat {*}$chains]
    puts "$stage: [llength $chains] rebuffer chains of four or more, [llength $chain_cells] cells"
    if {[llength $chain_cells] == 0} {
        return
    }
    set before [llength [$block getInsts]]
    remove_buffers {*}$chain_cells
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed != [llength $chain_cells]} {
        error "$stage: remove_buffers took $removed instances for [llength $chain_cells] chain cells"
    }
}

# Scan inputs with a hold miss get a buffer of their own when the net that
# feeds them also has functional loads. Hold repair puts its delay cells on
# the driver's net otherwise, and in run5 and run6 a 0.68 ns delay cell on
# u_chien/pack_word[2], placed for the scan input of the next flop in the
# chain, also delayed a setup-critical path by as much. Called with scan_en
# free.
proc isolate_scan_inputs {stage margin} {
    set block [ord::get_db_block]
    set isolated 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set scan_input [$inst findITerm SCD]
        set net [$scan_input getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads < 2} {
            continue
        }
        set pin [get_pins [$inst getName]/SCD]
        if {[get_property $pin slack_min] >= $margin} {
            continue
        }
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set name scan_hold_$isolated
        insert_buffer -net [$net getName] -load_pins $pin -buffer_cell sg13g2_buf_1 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name $name
        incr isolated
    }
    puts "$stage: $isolated scan inputs with a hold miss isolated from functional loads"
}
