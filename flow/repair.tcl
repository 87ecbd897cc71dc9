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
