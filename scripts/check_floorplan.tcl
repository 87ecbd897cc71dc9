# Floorplan, pin, macro, layer and scan targets of the placed dsrx
set floorplan_db $::env(CHECK_FLOORPLAN_DB)
set placed_db $::env(CHECK_PLACED_DB)
set buffer_macro RM_IHPSG13_2P_256x16_c2_bm_bist
set bitmap_macro RM_IHPSG13_1P_256x64_c2_bm_bist

set failures 0
proc verdict {item ok detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

proc corners {box {grow 0}} {
    return [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

foreach path [list $floorplan_db $placed_db] {
    if {![file exists $path]} {
        puts "FAIL database: $path does not exist"
        puts "check_floorplan: FAIL"
        exit 1
    }
}

# utilization at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
verdict utilization [near $utilization 48.0 1.0] \
    [format "%.2f%% of the core at the floorplan (target 48 +/- 1)" $utilization]
odb::dbDatabase_destroy $floorplan

# outline
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/${buffer_macro}_slow_1p08V_125C.lib
read_liberty $sram_lib/${bitmap_macro}_slow_1p08V_125C.lib
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
verdict aspect [near $aspect 1.6 0.01] \
    [format "core %.2f x %.2f um, %.3f:1 with the long side west to east" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $aspect]

# macros found by master
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc macros_of {master_name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set slices [macros_of $buffer_macro]
set bitmaps [macros_of $bitmap_macro]
verdict macro_count [expr {[llength $slices] == 9 && [llength $bitmaps] == 2 && [llength $macros] == 11}] \
    "[llength $slices] buffer slices, [llength $bitmaps] bitmaps, [llength $macros] macros in all"

# legal macros: placed, in the core, on the grid, apart
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend problems "[$inst getName] is off the 5 nm grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < [$inst getName]} continue
        if {[overlap [corners $box] [corners [$other getBBox]]]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macro_legal [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : "placed inside the core, on the grid, no overlap"}]

# Pins sit on the bottom edge of both masters, so the two rows of the canyon in
# the south half must be mirrored (MX), pins north, and the macros on the north
# edge upright (R0), pins south.
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set south [expr {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]}]
    set orient [$inst getOrient]
    set wanted [expr {$south ? "MX" : "R0"}]
    if {$orient ne $wanted} {
        lappend problems "[$inst getName] is $orient, its pins must face [expr {$south ? "north" : "south"}]"
    }
}
verdict macro_orientation [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : "every macro has its pins towards the core logic"}]

# codeword buffer rows
proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set outer {}
set inner {}
set north {}
foreach inst $slices {
    lassign [box_um $inst] x0 y0 x1 y1
    if {$y0 == $core_ly} {
        lappend outer $inst
    } elseif {$y1 == $core_uy} {
        lappend north $inst
    } else {
        lappend inner $inst
    }
}
set fallback [expr {[llength $north] > 0}]
set slice_names [lmap inst $slices {$inst getName}]
set expected_outer [lrange $slice_names 0 [expr {$fallback ? 3 : 4}]]
set problems {}
if {[lmap inst $outer {$inst getName}] ne $expected_outer} {
    lappend problems "south row holds [llength $outer] slices, not [llength $expected_outer] in order"
}
if {[lmap inst $inner {$inst getName}] ne [lrange $slice_names 5 8]} {
    lappend problems "inner row holds [llength $inner] slices, not slices 5 to 8 in order"
}
if {$fallback && [lmap inst $north {$inst getName}] ne [lrange $slice_names 4 4]} {
    lappend problems "only slice 4 may move to the north edge"
}

proc gaps {insts} {
    set sorted [lsort -real -index 0 [lmap inst $insts {list [um [[$inst getBBox] xMin]] $inst}]]
    set found {}
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set left [lindex $sorted [expr {$i - 1}] 1]
        set right [lindex $sorted $i 1]
        lappend found [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]]}]
    }
    return $found
}
foreach gap [gaps $outer] {
    if {![near $gap 20.0 1.0]} {
        lappend problems [format "south row gap %.2f um, planned 20" $gap]
    }
}
foreach gap [gaps $inner] {
    if {![near $gap 80.0 1.0]} {
        lappend problems [format "inner row gap %.2f um, planned 80" $gap]
    }
}
if {[llength $outer] && [llength $inner]} {
    set canyon [expr {[lindex [box_um [lindex $inner 0]] 1] - [lindex [box_um [lindex $outer 0]] 3]}]
    if {$canyon < 95.0 || $canyon > 110.0} {
        lappend problems [format "canyon %.2f um, planned about 100" $canyon]
    }
    set west_end [expr {[lindex [box_um [lindex $outer 0]] 0] - $core_lx}]
    set east_end [expr {$core_ux - [lindex [box_um [lindex $outer end]] 2]}]
    if {$west_end < 20.0 || $east_end < 20.0} {
        lappend problems [format "south row leaves %.2f and %.2f um at its ends, 20 needed" $west_end $east_end]
    }
} else {
    set canyon 0
}
verdict macro_rows [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : \
    [format "south row %d slices with 20 um gaps, inner row 4 with 80 um gaps, canyon %.1f um%s" \
    [llength $outer] $canyon [expr {$fallback ? ", slice 4 on the north edge" : ""}]]}]

# bitmaps from the north-east corner, then slice 4 in the fallback
set problems {}
set row [lsort -real -decreasing -index 0 [lmap inst [concat $bitmaps $north] {list [lindex [box_um $inst] 0] $inst}]]
set edge $core_ux
set order {}
foreach entry $row {
    set inst [lindex $entry 1]
    lassign [box_um $inst] x0 y0 x1 y1
    lappend order [$inst getName]
    if {$y1 != $core_uy} {
        lappend problems "[$inst getName] is not against the north edge"
    }
    set gap [expr {$edge - $x1}]
    if {$edge == $core_ux ? $gap != 0.0 : ![near $gap 20.0 1.0]} {
        lappend problems [format "[$inst getName] stands %.2f um from its eastern neighbour" $gap]
    }
    set edge $x0
}
set wanted [concat [lreverse [lmap inst $bitmaps {$inst getName}]] [lmap inst $north {$inst getName}]]
if {$order ne $wanted} {
    lappend problems "north row from the east is $order"
}
verdict bitmaps [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : \
    "both bitmaps side by side from the north-east corner"}]

# keep-outs: macro halos without rows or cells, and the planned blockages
set halo [expr {5 * $dbu}]
set problems {}
set keepouts {}
foreach inst $macros {
    set keepout [corners [$inst getBBox] [expr {$halo - 1}]]
    lappend keepouts $keepout
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[overlap $keepout [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]} {
            lappend problems "row [$row getName] enters the halo of [$inst getName]"
            break
        }
    }
}
# Cells are judged against the halos only once they sit on rows, so not after global placement alone.
set cells_in_halo 0
set unlegalized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [corners [$inst getBBox]]
    if {([lindex $box 1] - [$core yMin]) % 3780 || ([lindex $box 0] - [$core xMin]) % 480} {
        incr unlegalized
        continue
    }
    foreach keepout $keepouts {
        if {[overlap $keepout $box]} {
            incr cells_in_halo
            break
        }
    }
}
if {$cells_in_halo} {
    lappend problems "$cells_in_halo cells inside macro halos"
}
set halo_note [expr {$unlegalized ? "rows clear of them, $unlegalized cells not yet legalized and not judged" : "rows and cells clear of them"}]
set hard 0
set soft 0
set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    } elseif {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        incr partial
    } else {
        incr hard
    }
}
set wanted_hard [expr {[llength $outer] - 1}]
set wanted_soft [expr {[llength $inner] - 1}]
if {$hard < $wanted_hard || $soft < $wanted_soft || $partial > 0} {
    lappend problems "blockages: $hard hard (want $wanted_hard), $soft soft (want $wanted_soft), $partial partial (want none)"
}

# The canyon must hold the outer slices' write, capture and correction flops.
set canyon_cells 0
if {[llength $outer] && [llength $inner]} {
    set canyon_box [list [lindex [box_um [lindex $outer 0]] 0] [lindex [box_um [lindex $outer 0]] 3] \
        [lindex [box_um [lindex $outer end]] 2] [lindex [box_um [lindex $inner 0]] 1]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        lassign [box_um $inst] x0 y0 x1 y1
        if {[overlap $canyon_box [list $x0 $y0 $x1 $y1]]} {
            incr canyon_cells
        }
    }
}
if {$canyon_cells == 0} {
    lappend problems "no cell is placed in the canyon"
}
verdict keepouts [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : \
    "5 um halos with $halo_note, $hard hard blockages in the south gaps, $soft soft in the inner gaps, $canyon_cells cells in the canyon"}]

# pins by edge
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
proc pin_side {bterm} {
    set side ""
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] == $::die_lx} { set side west }
        if {[$box xMax] == $::die_ux} { set side east }
        if {[$box yMin] == $::die_ly} { set side south }
        if {[$box yMax] == $::die_uy} { set side north }
    }
    return $side
}
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set north_row_x0 $core_ux
foreach inst [concat $bitmaps $north] {
    set north_row_x0 [expr {min($north_row_x0, [lindex [box_um $inst] 0])}]
}
set die_height [um [expr {$die_uy - $die_ly}]]
set problems {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr counted
    set side [pin_side $bterm]
    if {$side eq ""} {
        lappend problems "$name is not on an edge"
        continue
    }
    lassign [pin_centre $bterm] x y
    if {[string match rx_* $name] || $name in {clk_core rst_core_n}} {
        set ok [expr {$side eq "west" && $y > $die_height / 3 && $y < 2 * $die_height / 3}]
        set plan "the middle of the west edge"
    } elseif {[string match mac_* $name]} {
        set ok [expr {$side eq "east"}]
        set plan "the east edge"
    } elseif {$name in {clk_ref rst_ref_n ref_los} || !$fallback} {
        set ok [expr {$side eq "north" && $x < $north_row_x0}]
        set plan "the north edge west of the north row"
    } else {
        set ok [expr {$side eq "west" && $y > 3 * $die_height / 4}]
        set plan "the north end of the west edge"
    }
    if {!$ok} {
        lappend problems [format "%s is on the %s edge at (%.1f, %.1f), planned on %s" $name $side $x $y $plan]
    }
}
verdict pin_sides [expr {![llength $problems]}] [expr {[llength $problems] ? \
    "[llength $problems] misplaced: [join [lrange $problems 0 4] ", "][expr {[llength $problems] > 5 ? ", ..." : ""}]" : \
    "$counted signal pins on their planned edges"}]

# routing layers: signals up to Metal5, supply pins on TopMetal1, nothing on TopMetal2
set tech [ord::get_db_tech]
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set metal1 [[$tech findLayer Metal1] getRoutingLevel]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
set problems {}
if {$min_layer < $metal1 || $max_layer != $metal5} {
    lappend problems "routing levels $min_layer to $max_layer, planned within Metal1 ($metal1) to Metal5 ($metal5) with Metal5 on top"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} {
                    lappend problems "supply pin [$bterm getName] on $layer"
                }
            } elseif {[[$box getTechLayer] getRoutingLevel] > $metal5} {
                lappend problems "[$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                lappend problems "[$net getName] has a wire on TopMetal2"
                break
            }
        }
    }
}
set routing_detail [format "signals on %s to %s, supply pins on TopMetal1, TopMetal2 empty" \
    [[$tech findRoutingLayer $min_layer] getName] [[$tech findRoutingLayer $max_layer] getName]]
verdict routing_layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : $routing_detail}]

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
verdict supplies [expr {!$unconnected}] "$unconnected supply pins without a net"

# Scan chains are traced from each scan_in through buffers and scan flops (SCD in, Q out) to a scan_out.
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}
proc scan_sinks {net} {
    set flops {}
    set outputs {}
    set visited {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend outputs [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops $inst
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return [list $flops $outputs]
}
set scan_flops 0
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
        incr flops
        if {[regexp {^sg13g2_sdf} $master]} {
            incr scan_flops
        }
    }
}
set chains {}
set problems {}
set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $scan_ins {
    set net [[$block findBTerm $port] getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        lassign [scan_sinks $net] next outputs
        if {[llength $next] > 1} {
            lappend problems "$port branches after $length flops"
            break
        }
        if {![llength $next]} {
            # The last flop may also drive a functional output, so the end is
            # the scan_out among the ports it reaches.
            set end [lindex $outputs 0]
            foreach output $outputs {
                if {[string match scan_out* $output]} {
                    set end $output
                }
            }
            break
        }
        incr length
        set net [[[lindex $next 0] findITerm Q] getNet]
        if {$length > $flops} break
    }
    if {$length > 0} {
        lappend chains [list $port $length $end]
    }
}
set longest 0
set chained 0
foreach chain $chains {
    lassign $chain port length end
    set longest [expr {max($longest, $length)}]
    incr chained $length
    if {![string match scan_out* $end]} {
        lappend problems "$port ends without reaching a scan_out"
    }
}
verdict scan_flops [expr {$scan_flops == $flops && $flops > 0}] "$scan_flops of $flops flops are scan flops"
if {![llength $chains]} {
    verdict scan_chains 0 "not yet built: no scan_in reaches a scan flop ([llength $scan_ins] scan_in ports)"
} else {
    verdict scan_chains [expr {[llength $chains] == [llength $scan_ins] && $longest <= 600 && ![llength $problems]}] \
        "[llength $chains] chains for [llength $scan_ins] scan_in ports, longest $longest flops (limit 600), $chained flops chained[expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"
}

# Constraints: every name in both modes matches something, and no endpoint in
# func is left unconstrained. Object queries are wrapped to catch empty results.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [original_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc flow/dsrx_func.sdc
set constrained [check_setup -unconstrained_endpoints]
read_sdc flow/dsrx_shift.sdc
verdict constraints [expr {$constrained && ![llength $unmatched]}] [expr {[llength $unmatched] ? \
    "matched nothing: [join $unmatched {; }]" : [expr {$constrained ? \
    "every name in both modes matched, no unconstrained endpoint in func" : "unconstrained endpoints in func"}]}]

puts "check_floorplan: [expr {$failures ? "FAIL ($failures items)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
