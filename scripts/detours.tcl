# Routed length against the Steiner estimate for the nets of the worst paths
#
# FLOW_BUILD is the run folder (read only), CORR_ROUTED the routed stage
# (12_drt unless set), CORR_BUILD the folder with the net list that
# scripts/correlation.tcl wrote and for this report. DETOUR_ALL=1 adds every
# signal net of the design to the counts.
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "detours: $name is not set"
    }
    return $default
}

set build [env_or FLOW_BUILD ""]
set out_dir [env_or CORR_BUILD ""]
set routed [env_or CORR_ROUTED 12_drt]
set ratio_limit [env_or DETOUR_RATIO 2.0]
set top_count 20
set all_nets [env_or DETOUR_ALL 0]
set nets_file $out_dir/${routed}_extracted_nets.txt
foreach path [list $build/$routed.odb $nets_file] {
    if {![file isfile $path]} {
        error "detours: $path does not exist"
    }
}

read_db $build/$routed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets of the worst paths, with the largest wire delay and best rank of each
set path_nets [dict create]
set channel [open $nets_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    # split, not list parsing, keeps the escapes of bus names in the database
    set fields [split $line " "]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
        close $channel
        error "detours: $nets_file has an unparsed line: $line"
    }
    lassign $fields rank slack net_name delay driver
    if {[dict exists $path_nets $net_name]} {
        lassign [dict get $path_nets $net_name] best_rank best_delay
        dict set path_nets $net_name [list [expr {min($rank, $best_rank)}] [expr {max($delay, $best_delay)}]]
    } else {
        dict set path_nets $net_name [list $rank $delay]
    }
}
close $channel
if {[dict size $path_nets] == 0} {
    error "detours: $nets_file lists no net"
}

# SRAM rows: macros grouped by their lower edge, west to east, with the gaps
# between neighbours in a row.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
}
if {[dict size $rows] == 0} {
    error "detours: $routed.odb holds no macro"
}
set row_list {}
set macro_boxes {}
set gap_boxes {}
foreach y [lsort -integer [dict keys $rows]] {
    set macros [lsort -integer -index 0 [dict get $rows $y]]
    set row_top [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]
    lappend row_list [list [lindex $macros 0 0] $y [lindex $macros end 2] $row_top [llength $macros]]
    foreach macro $macros {
        lappend macro_boxes $macro
    }
    foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
        lappend gap_boxes [list [lindex $left 2] $y [lindex $right 0] $row_top]
    }
}

# Band of a y coordinate: inside row k (Rk) or between rows (Rk-Rk+1)
proc band {y} {
    set index 0
    set below ""
    foreach row $::row_list {
        incr index
        lassign $row - row_bottom - row_top
        if {$y < $row_bottom} {
            return [expr {$below eq "" ? "south of R1" : "R$below-R$index"}]
        }
        if {$y <= $row_top} {
            return R$index
        }
        set below $index
    }
    return "north of R$index"
}

# Pins both south and north of one row
proc spans_row {points} {
    set ys [lmap point $points {lindex $point 1}]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    foreach row $::row_list {
        if {$low < [lindex $row 1] && $high > [lindex $row 3]} {
            return 1
        }
    }
    return 0
}

proc overlaps {box rect} {
    lassign $box x0 y0 x1 y1
    lassign $rect a0 b0 a1 b1
    return [expr {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0}]
}

proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [$iterm isOutputSignal] [[$iterm getInst] getName]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [expr {[$bterm getIoType] eq "INPUT"}] [$bterm getName]]
    }
    return $points
}

# The Steiner length of up to three pins is their half perimeter. Above that
# the rectilinear spanning tree stands in for it, which reads at most 1.5
# times the Steiner length, so a ratio against it errs low.
proc estimate_length {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $points]
    if {$count <= 3} {
        return [list $hpwl $hpwl]
    }
    set distance [lrepeat $count 1e30]
    set done [lrepeat $count 0]
    lset distance 0 0
    set tree 0
    for {set step 0} {$step < $count} {incr step} {
        set best -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
                set best $i
            }
        }
        lset done $best 1
        set tree [expr {$tree + [lindex $distance $best]}]
        lassign [lindex $points $best] bx by
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i]} {
                lassign [lindex $points $i] x y
                set length [expr {abs($x - $bx) + abs($y - $by)}]
                if {$length < [lindex $distance $i]} {
                    lset distance $i $length
                }
            }
        }
    }
    return [list $hpwl $tree]
}

# Routed length by layer, the wire's extent, and what its segments cross.
# The macros that the net connects to are left out, since its wire reaches
# their pins inside their outline.
proc wire_figures {net} {
    set own {}
    foreach iterm [$net getITerms] {
        lappend own [[$iterm getInst] getName]
    }
    set wire [$net getWire]
    set by_layer [dict create]
    set over_macro [dict create]
    set in_gap [dict create]
    set extent {}
    if {$wire eq "NULL"} {
        return [list $by_layer $over_macro $in_gap $extent]
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set length [$shape getLength]
            dict incr by_layer $layer $length
            if {$extent eq ""} {
                set extent $rect
            } else {
                lassign $extent x0 y0 x1 y1
                set extent [list [expr {min($x0, [lindex $rect 0])}] [expr {min($y0, [lindex $rect 1])}] \
                    [expr {max($x1, [lindex $rect 2])}] [expr {max($y1, [lindex $rect 3])}]]
            }
            foreach box $::macro_boxes {
                if {[lindex $box 4] ni $own && [overlaps $box $rect]} {
                    dict incr over_macro $layer $length
                }
            }
            foreach box $::gap_boxes {
                if {[overlaps $box $rect]} {
                    dict incr in_gap $layer $length
                }
            }
        }
    }
    return [list $by_layer $over_macro $in_gap $extent]
}

proc layer_text {lengths} {
    if {[dict size $lengths] == 0} {
        return -
    }
    return [join [lmap {layer length} $lengths {format "%s:%.0f" $layer [expr {$length / $::dbu}]}] ,]
}

proc total {lengths} {
    set sum 0
    dict for {layer length} $lengths {
        incr sum $length
    }
    return $sum
}

# One line of figures for a net, or an empty list for a net without pins on
# two places or without routed wire.
proc net_figures {net} {
    set points [pin_points $net]
    if {[llength $points] < 2} {
        return {}
    }
    lassign [estimate_length $points] hpwl steiner
    lassign [wire_figures $net] by_layer over_macro in_gap extent
    set routed [total $by_layer]
    if {$routed == 0} {
        return {}
    }
    set driver_band -
    set load_bands {}
    set driver_name -
    set load_names {}
    foreach point $points {
        lassign $point x y is_driver name
        if {$is_driver} {
            set driver_band [band $y]
            set driver_name $name
        } else {
            lappend load_bands [band $y]
            lappend load_names $name
        }
    }
    set load_bands [lsort -unique $load_bands]
    if {[dict size $over_macro] > 0} {
        set class sram
    } elseif {[dict size $in_gap] > 0} {
        set class gap
    } elseif {[spans_row $points]} {
        set class "row end"
    } else {
        set class none
    }

    # How far the wire runs outside the box of its pins
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lassign $extent x0 y0 x1 y1
    set reach [tcl::mathfunc::max 0 \
        [expr {[tcl::mathfunc::min {*}$xs] - $x0}] [expr {$x1 - [tcl::mathfunc::max {*}$xs]}] \
        [expr {[tcl::mathfunc::min {*}$ys] - $y0}] [expr {$y1 - [tcl::mathfunc::max {*}$ys]}]]
    set ratio [expr {$steiner > 0 ? double($routed) / $steiner : 0.0}]
    return [dict create pins [llength $points] hpwl $hpwl steiner $steiner routed $routed ratio $ratio \
        class $class layers [layer_text $by_layer] over [layer_text $over_macro] gap [layer_text $in_gap] \
        reach $reach driver_band $driver_band load_bands [join $load_bands ,] \
        driver $driver_name loads $load_names]
}

proc microns {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# Nets of the worst paths
set rows_out {}
set skipped 0
dict for {net_name figures} $path_nets {
    lassign $figures rank delay
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "detours: net $net_name of the worst paths is not in $routed.odb"
    }
    set line [net_figures $net]
    if {$line eq ""} {
        incr skipped
        continue
    }
    dict set line name $net_name
    dict set line rank $rank
    dict set line delay $delay
    lappend rows_out $line
}
if {[llength $rows_out] == 0} {
    error "detours: no routed net among the nets of the worst paths"
}

proc class_counts {lines limit} {
    set counts [dict create sram 0 gap 0 "row end" 0 none 0]
    set flagged [dict create sram 0 gap 0 "row end" 0 none 0]
    foreach line $lines {
        dict incr counts [dict get $line class]
        if {[dict get $line ratio] > $limit} {
            dict incr flagged [dict get $line class]
        }
    }
    return [list $counts $flagged]
}

proc count_text {counts} {
    return [join [lmap {class number} $counts {format "%s %d" $class $number}] ", "]
}

set report_file $out_dir/detours_${routed}.txt
set report [open $report_file w]
puts $report "Routed length against the Steiner estimate, nets of the worst paths in $nets_file, wires of $build/$routed.odb"
puts $report "Estimate: half perimeter up to three pins, rectilinear spanning tree above. Lengths in um, delay in ns (worst path stage)."
puts $report "Class: sram (a segment over a macro the net does not connect to), gap (a segment between two macros of a row), row end (pins south and north of a row, wire over neither), none."
puts $report ""
puts $report "SRAM rows (um):"
set index 0
foreach row $row_list {
    incr index
    lassign $row x0 y0 x1 y1 macros
    puts $report [format "  R%d: %d macros, x %.1f to %.1f, y %.1f to %.1f" $index $macros \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
puts $report "Gaps (um):"
foreach box $gap_boxes {
    lassign $box x0 y0 x1 y1
    puts $report [format "  x %.1f to %.1f (%.1f wide), y %.1f to %.1f" [expr {$x0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {($x1 - $x0) / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
puts $report ""

lassign [class_counts $rows_out $ratio_limit] counts flagged
set flagged_count 0
foreach line $rows_out {
    if {[dict get $line ratio] > $ratio_limit} {
        incr flagged_count
    }
}
set summary [format "%d nets on the worst paths (%d without wire or a second pin left out), %d over %.1f times the estimate" \
    [llength $rows_out] $skipped $flagged_count $ratio_limit]
puts $report "summary: $summary"
puts $report "  all by class: [count_text $counts]"
puts $report "  over the ratio by class: [count_text $flagged]"

# Routed length and wire delay by class
foreach class {sram gap "row end" none} {
    set routed_sum 0
    set steiner_sum 0
    set delay_sum 0.0
    set number 0
    foreach line $rows_out {
        if {[dict get $line class] eq $class} {
            incr routed_sum [dict get $line routed]
            incr steiner_sum [dict get $line steiner]
            set delay_sum [expr {$delay_sum + [dict get $line delay]}]
            incr number
        }
    }
    if {$number > 0} {
        puts $report [format "  %-8s %4d nets, routed %.0f um against %.0f um estimated (%.2f), wire delay %.3f ns in all" \
            $class $number [expr {$routed_sum / double($dbu)}] [expr {$steiner_sum / double($dbu)}] \
            [expr {$steiner_sum > 0 ? double($routed_sum) / $steiner_sum : 0}] $delay_sum]
    }
}
puts $report ""

set columns "%-48s %4s %4s %8s %8s %8s %6s %7s %-8s %-22s %-26s %-16s %-12s %7s"
proc table_line {line} {
    return [format $::columns [dict get $line name] [dict get $line rank] [dict get $line pins] \
        [microns [dict get $line hpwl]] [microns [dict get $line steiner]] [microns [dict get $line routed]] \
        [format %.2f [dict get $line ratio]] [format %.3f [dict get $line delay]] [dict get $line class] \
        [dict get $line layers] [dict get $line over] [dict get $line gap] \
        "[dict get $line driver_band]>[dict get $line load_bands]" [microns [dict get $line reach]]]
}
set header [format $columns net rank pins hpwl steiner routed ratio delay class layers over_sram in_gap bands reach]

puts $report "Top $top_count over the ratio, by routed length beyond the estimate"
puts $report $header
set over [lmap line $rows_out {
    expr {[dict get $line ratio] > $ratio_limit ? [list [expr {[dict get $line routed] - [dict get $line steiner]}] $line] : [continue]}
}]
foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 [expr {$top_count - 1}]] {
    set line [lindex $entry 1]
    puts $report [table_line $line]
    puts $report "      driver [dict get $line driver], loads [join [lrange [dict get $line loads] 0 3] { }][expr {[llength [dict get $line loads]] > 4 ? " ..." : ""}]"
}
puts $report ""
puts $report "Every net of the worst paths, by routed length beyond the estimate"
puts $report $header
foreach line [lsort -real -decreasing -command {apply {{a b} {
    expr {([dict get $a routed] - [dict get $a steiner]) - ([dict get $b routed] - [dict get $b steiner])}
}}} $rows_out] {
    puts $report [table_line $line]
}

# The same counts over every signal net of the design
if {$all_nets} {
    set design_lines {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set line [net_figures $net]
        if {$line ne ""} {
            dict set line name [$net getName]
            lappend design_lines $line
        }
    }
    lassign [class_counts $design_lines $ratio_limit] counts flagged
    puts $report ""
    puts $report "Every signal and clock net of the design: [llength $design_lines] routed"
    puts $report "  all by class: [count_text $counts]"
    puts $report "  over [format %.1f $ratio_limit] times the estimate by class: [count_text $flagged]"
    foreach class {sram gap "row end" none} {
        set routed_sum 0
        set steiner_sum 0
        foreach line $design_lines {
            if {[dict get $line class] eq $class} {
                incr routed_sum [dict get $line routed]
                incr steiner_sum [dict get $line steiner]
            }
        }
        if {$steiner_sum > 0} {
            puts $report [format "  %-8s routed %.0f um against %.0f um estimated (%.2f)" $class \
                [expr {$routed_sum / double($dbu)}] [expr {$steiner_sum / double($dbu)}] [expr {double($routed_sum) / $steiner_sum}]]
        }
    }
    set design_file $out_dir/detours_${routed}_design.txt
    set channel [open $design_file w]
    puts $channel [format "%-48s %4s %8s %8s %8s %6s %-8s %-26s %-16s %s" net pins hpwl steiner routed ratio class over_sram in_gap bands]
    foreach line $design_lines {
        puts $channel [format "%-48s %4d %8s %8s %8s %6.2f %-8s %-26s %-16s %s" [dict get $line name] \
            [dict get $line pins] [microns [dict get $line hpwl]] [microns [dict get $line steiner]] \
            [microns [dict get $line routed]] [dict get $line ratio] [dict get $line class] [dict get $line over] \
            [dict get $line gap] "[dict get $line driver_band]>[dict get $line load_bands]"]
    }
    close $channel
}
close $report
puts "detours: $summary"
puts "detours: report $report_file"
