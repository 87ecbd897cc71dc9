# Scan chains stitched by location: clk_core on scan_in[0] to [15], clk_ref on scan_in[16]
set block [ord::get_db_block]
set core_chains 16
set ref_chain 16

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The clock port behind a register, through clock gates and buffers.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# The cell that drives a net, looking through buffers and inverters.
proc source_cell {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater $driver]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# registers by domain
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}
set domain [dict create]
foreach inst $scan_flops {
    set root [clock_root $inst]
    if {$root ni {clk_core clk_ref}} {
        error "scan: [$inst getName] is clocked from '$root', not clk_core or clk_ref"
    }
    dict set domain $inst $root
}

# A synchroniser's first stage takes a constant or another domain's register and
# feeds one register of its own domain. That second stage follows it in the chain,
# because a first stage may feed nothing else.
set follower [dict create]
set followed [dict create]
foreach inst $scan_flops {
    set source [source_cell [[$inst findITerm D] getNet]]
    set crossing [expr {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]}]
    set constant [expr {$source ne "" && [regexp {^sg13g2_tie} [[$source getMaster] getName]]}]
    if {!$crossing && !$constant} continue
    set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        set second [[lindex $loads 0] getInst]
        if {[dict exists $domain $second] && [dict get $domain $second] eq [dict get $domain $inst]} {
            dict set follower $inst $second
            dict set followed $second 1
        }
    }
}

# Order each domain in a snake of 37.8 um bands, then cut it into chains of equal length.
proc snake_order {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / 37800)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    # lsort is stable, so the last sort gives the main key: bands, and x within a band.
    # (Sorting by band first and x last, as up to run4, ordered the flops in
    # columns across the whole height, and about 9,500 chain and scan-enable
    # nets ran north-south across the inner slice row.)
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc split_chains {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    set chain {}
    set done 0
    foreach unit $units {
        set target [expr {round(double($total) * ([llength $chains] + 1) / $count)}]
        if {[llength $chain] && $done + [llength $unit] > $target && [llength $chains] < $count - 1} {
            lappend chains $chain
            set chain {}
        }
        lappend chain {*}$unit
        incr done [llength $unit]
    }
    lappend chains $chain
    return $chains
}

proc units_of {root} {
    set insts [lmap inst $::scan_flops {
        expr {[dict get $::domain $inst] eq $root && ![dict exists $::followed $inst] ? $inst : [continue]}
    }]
    return [lmap inst [snake_order $insts] {
        expr {[dict exists $::follower $inst] ? [list $inst [dict get $::follower $inst]] : [list $inst]}
    }]
}

set chains [split_chains [units_of clk_core] $core_chains]
lappend chains {*}[split_chains [units_of clk_ref] 1]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$::block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# Free scan_out from the tie-off that the RTL gives it before insertion.
proc free_output {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    $bterm disconnect
    if {$net eq "NULL"} return
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads]} break
        set driver [net_driver $net]
        odb::dbNet_destroy $net
        if {$driver eq ""} break
        set input [$driver findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
    }
}

# stitching
set enable [port_net scan_en]
foreach inst $scan_flops {
    [$inst findITerm SCE] connect $enable
}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set port [expr {$index < $core_chains ? $index : $ref_chain}]
    set previous [port_net "scan_in\[$port\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    free_output "scan_out\[$port\]"
    [$block findBTerm "scan_out\[$port\]"] connect $previous
    puts [format "scan: chain %2d on %s, %d flops" $port [dict get $domain [lindex $chain 0]] [llength $chain]]
}

# The scan enable gets a fanout tree of eight loads a buffer, built in chain
# order so that each group lies close together. repair_design stalls on a net
# with thousands of loads.
proc fanout_tree {net loads} {
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set count 0
    while {[llength $loads] > 8} {
        set next {}
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set group [lrange $loads $first [expr {$first + 7}]]
            incr count
            set buffer [odb::dbInst_create $::block $master scan_en_buffer_$count]
            set output [odb::dbNet_create $::block scan_en_tree_$count]
            [$buffer findITerm X] connect $output
            [$buffer findITerm A] connect $net
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend next [$buffer findITerm A]
        }
        set loads $next
    }
}

set ordered {}
set in_chain [dict create]
foreach chain $chains {
    foreach inst $chain {
        lappend ordered [$inst findITerm SCE]
        dict set in_chain [$inst getName] 1
    }
}
foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $in_chain [[$iterm getInst] getName]]} {
        lappend ordered $iterm
    }
}
fanout_tree $enable $ordered
