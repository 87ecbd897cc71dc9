# Bad input for make scan-shift: chain 5 is cut at the scan input of its 300th flop
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
            set found [scan_load [[$inst findITerm X] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set net [[[ord::get_db_block] findBTerm "scan_in\[5\]"] getNet]
for {set count 1} {$count <= 300} {incr count} {
    set cut [scan_load $net]
    if {$cut eq ""} {
        error "chain 5 ends after [expr {$count - 1}] flops"
    }
    set net [[[$cut getInst] findITerm Q] getNet]
}
puts "cut: SCD of [[$cut getInst] getName]"
$cut disconnect
