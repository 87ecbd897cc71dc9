# Clock trees built level by level, the early SRAM branch, and setup and hold repair on the built tree
source flow/setup.tcl
open_stage 09_dpl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/repair.tcl
remove_rebuffer_chains 10_cts

proc sta_pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_register {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master getType] eq "CORE" && [$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"}]
}

proc is_clock_gate {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

# Every clock net from both clock ports down through buffers, inverters,
# delay cells and clock gates.
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set queue {}
    foreach port {clk_core clk_ref} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [clock_loads $net] {
            set master [[$iterm getInst] getMaster]
            if {[$master getType] ne "CORE"} {
                continue
            }
            set name [$master getName]
            if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] \
                    || [string match sg13g2_dlygate* $name] || $name eq "sg13g2_slgcp_1"} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Tree cells
#
# Every cell of the tree is made here, named by its role, and placed at the
# centre of what it drives; detailed placement legalizes them at the end of
# the stage. Each starts at the smallest buffer and is sized up later by the
# edges it gives.
set ::tree_cells {}
proc new_clock_cell {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {int($x - [$master getWidth] / 2)}]
    set y [expr {int($y - [$master getHeight] / 2)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # The net must not share the cell's name, or the netlist that the
    # sign-off writes declares one name twice.
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend ::tree_cells $inst
    return $inst
}

# A new cell in front of one input pin, beside it.
proc cell_before {iterm master_name name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [iterm_xy $iterm] x y
    set net [$iterm getNet]
    set cell [new_clock_cell $name $master_name [expr {$x - 6 * $dbu}] $y]
    move_to [$cell findITerm A] $net
    move_to $iterm [[$cell findITerm X] getNet]
    return $cell
}

proc move_to {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Splits nodes {iterm x y level} into parts of near-equal size by halving
# the list, sorted along its longer side, in proportion to the parts wanted.
proc partition {nodes parts} {
    if {$parts <= 1} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $index $nodes]
    set left [expr {$parts / 2}]
    set cut [expr {int(round(double([llength $sorted]) * $left / $parts))}]
    return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $left] \
        [partition [lrange $sorted $cut end] [expr {$parts - $left}]]]
}

proc clusters_of_eight {nodes} {
    set parts [expr {([llength $nodes] + 7) / 8}]
    while {1} {
        set clusters [partition $nodes $parts]
        if {[tcl::mathfunc::max {*}[lmap cluster $clusters {llength $cluster}]] <= 8} {
            return $clusters
        }
        incr parts
    }
}

# One level of buffers at a time. Nodes of level 0 are clock pins, level k
# the input of a level-k buffer, and a clock gate with k levels below it is
# a node of level k + 1, so that every register sits the same number of
# stages below the root. Clusters of at most eight nodes of the current level
# get a buffer each, until no deeper node waits and at most `top` nodes are
# left. Returns the last level and its nodes, which the caller drives.
set ::tree_count 0
proc half_perimeter {nodes} {
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A leaf of registers spread wide routes to about 2.5 times its half
# perimeter (run11: 0.155 pF on a leaf 353 um across), and its wire alone then
# slows the edge at the far registers past 150 ps at the typical corner, so
# leaves wider than 150 um are halved while the group has leaf places left.
proc split_wide_leaves {clusters max_leaves} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    while {$max_leaves == 0 || [llength $clusters] < $max_leaves} {
        set widest -1
        set widest_span [expr {150 * $dbu}]
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            set cluster [lindex $clusters $i]
            if {[llength $cluster] > 1 && [half_perimeter $cluster] > $widest_span} {
                set widest $i
                set widest_span [half_perimeter $cluster]
            }
        }
        if {$widest < 0} {
            break
        }
        set clusters [lreplace $clusters $widest $widest {*}[partition [lindex $clusters $widest] 2]]
    }
    return $clusters
}

proc build_levels {nodes top {prefix clk} {max_leaves 0}} {
    set level 0
    while {1} {
        set active {}
        set later {}
        foreach node $nodes {
            if {[lindex $node 3] == $level} {
                lappend active $node
            } elseif {[lindex $node 3] > $level} {
                lappend later $node
            } else {
                error "10_cts: node [[[lindex $node 0] getInst] getName] of level [lindex $node 3] left below level $level"
            }
        }
        if {[llength $later] == 0 && [llength $active] <= $top} {
            return [list $level $active]
        }
        set next {}
        if {[llength $active] == 0} {
            incr level
            continue
        }
        set clusters [clusters_of_eight $active]
        if {$level == 0} {
            set clusters [split_wide_leaves $clusters $max_leaves]
        }
        foreach cluster $clusters {
            set x [expr {[tcl::mathop::+ {*}[lmap node $cluster {lindex $node 1}]] / [llength $cluster]}]
            set y [expr {[tcl::mathop::+ {*}[lmap node $cluster {lindex $node 2}]] / [llength $cluster]}]
            set role [expr {$level == 0 ? "leaf" : "tree"}]
            set buffer [new_clock_cell ${prefix}_${role}_$::tree_count sg13g2_buf_2 $x $y]
            incr ::tree_count
            set net [[$buffer findITerm X] getNet]
            foreach node $cluster {
                move_to [lindex $node 0] $net
            }
            lappend next [list [$buffer findITerm A] $x $y [expr {$level + 1}]]
        }
        set nodes [concat $next $later]
        incr level
    }
}

proc connect_nodes {nodes net} {
    foreach node $nodes {
        if {[[lindex $node 0] getNet] ne $net} {
            move_to [lindex $node 0] $net
        }
    }
}

proc node_of {iterm level} {
    lassign [iterm_xy $iterm] x y
    return [list $iterm $x $y $level]
}

# Root buffer beside a clock port, and repeaters on the straight path from
# there to a node, at most `step` um apart, across first and then up or down.
proc port_root {port name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {[$box xMax] + 10 * $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] >= [[$block getDieArea] yMax]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {[$box yMin] - 10 * $dbu}]
    }
    set root [new_clock_cell $name sg13g2_buf_16 $x $y]
    move_to [$root findITerm A] [$bterm getNet]
    return $root
}

set ::trunk_count 0
proc trunk_to {driver node step_um {prefix clk_trunk}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {$step_um * $dbu}]
    lassign [iterm_xy [$driver findITerm X]] x y
    lassign $node iterm tx ty
    set net [[$driver findITerm X] getNet]
    set made 0
    while {abs($tx - $x) + abs($ty - $y) > $step} {
        if {abs($tx - $x) >= $step} {
            set x [expr {$x + ($tx > $x ? $step : -$step)}]
        } else {
            set rest [expr {$step - abs($tx - $x)}]
            set x $tx
            set y [expr {$y + ($ty > $y ? $rest : -$rest)}]
        }
        set repeater [new_clock_cell ${prefix}_$::trunk_count sg13g2_buf_16 $x $y]
        incr ::trunk_count
        move_to [$repeater findITerm A] $net
        set net [[$repeater findITerm X] getNet]
        incr made
    }
    move_to $iterm $net
    return $made
}

set core_net [[$block findBTerm clk_core] getNet]
set ref_net [[$block findBTerm clk_ref] getNet]
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        lappend clock_gates $inst
    }
}

# Group heads
#
# Below its tap every group of registers sees the same stages: two cells at
# its head, then two levels of buffers of at most eight loads each, so a
# group holds at most 512 registers. A clock gate's group has the gate and a
# buffer beside it as its head, since the gate is too weak to drive the
# group's wires. Ungated registers are cut into groups of at most 512 by
# position, and each group gets two buffers as its head. A group of fewer
# than 65 registers gets a level of one buffer to keep the count.
proc pad_to_two_levels {depth top_nodes} {
    while {$depth < 2} {
        set x [expr {[tcl::mathop::+ {*}[lmap node $top_nodes {lindex $node 1}]] / [llength $top_nodes]}]
        set y [expr {[tcl::mathop::+ {*}[lmap node $top_nodes {lindex $node 2}]] / [llength $top_nodes]}]
        set buffer [new_clock_cell clk_tree_$::tree_count sg13g2_buf_2 $x $y]
        incr ::tree_count
        connect_nodes $top_nodes [[$buffer findITerm X] getNet]
        set top_nodes [list [list [$buffer findITerm A] $x $y [expr {$depth + 1}]]]
        incr depth
    }
    return $top_nodes
}

proc group_head {nodes first_cell} {
    lassign [build_levels $nodes 8 clk 64] depth top_nodes
    if {$depth > 2} {
        error "10_cts: a group of [llength $nodes] registers needs more than two levels"
    }
    set top_nodes [pad_to_two_levels $depth $top_nodes]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]

    # The head's cells go to the middle of what the head drives, so that a
    # clock gate placed near its enable logic does not stretch the group's
    # first net across the core. Only the gate's enable wire grows.
    set x [expr {[tcl::mathop::+ {*}[lmap node $top_nodes {lindex $node 1}]] / [llength $top_nodes]}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $top_nodes {lindex $node 2}]] / [llength $top_nodes]}]
    set master [$first_cell getMaster]
    $first_cell setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    set head [new_clock_cell clk_head_[llength $::group_heads] sg13g2_buf_4 [expr {$x + 6 * $dbu}] $y]
    lappend ::group_heads $head
    connect_nodes $top_nodes [[$head findITerm X] getNet]
    return $head
}

# A gate whose registers need more than 64 leaves cannot drive them through
# two levels, so it is copied, with the same clock, enable and test enable,
# and its registers are split by position between the copies.
proc clone_gate {gate index} {
    set block [ord::get_db_block]
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
    $clone setLocation {*}[$gate getLocation]
    $clone setPlacementStatus PLACED
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set net [odb::dbNet_create $block [$clone getName]_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    return $clone
}

set ::group_heads {}
set head_nodes {}
set gate_copies 0
foreach gate $clock_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    set nodes {}
    foreach iterm [clock_loads $gated_net] {
        if {[is_clock_gate [$iterm getInst]]} {
            error "10_cts: clock gate [$gate getName] drives clock gate [[$iterm getInst] getName]"
        }
        lappend nodes [node_of $iterm 0]
    }
    set parts 1
    while {[tcl::mathfunc::max {*}[lmap part [partition $nodes $parts] {llength [clusters_of_eight $part]}]] > 64} {
        incr parts
    }
    set index 0
    foreach part [partition $nodes $parts] {
        set part_gate $gate
        set part_net $gated_net
        if {$index > 0} {
            set part_gate [clone_gate $gate $index]
            set part_net [[$part_gate findITerm GCLK] getNet]
            connect_nodes $part $part_net
            lappend clock_gates $part_gate
            incr gate_copies
        }
        set head [group_head $part $part_gate]
        move_to [$head findITerm A] $part_net
        lappend head_nodes [node_of [$part_gate findITerm CLK] 0]
        incr index
    }
}
puts "10_cts: [llength $clock_gates] clock gate groups, $gate_copies of them on copied gates"

# SRAM branch
#
# Review finding R4: SRAM input hold is up to 1.06 ns at the slow corner, so
# the twenty SRAM clock pins leave the register tree for a branch of their
# own that leads it. Each macro's clock pins get a leaf of their own beside
# the pin edge, 8 um off the macro, so that no leaf wire runs along a row of
# macros.
set sram_leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set pins {}
    foreach pin_name {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] eq $core_net} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] == 0} {
        continue
    }
    set macro_box [$inst getBBox]
    set pin_box [[lindex $pins 0] getBBox]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] - 8 * $dbu}]
    } else {
        set y [expr {[$macro_box yMax] + 8 * $dbu}]
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set leaf [new_clock_cell clk_sram_leaf_[llength $sram_leaves] sg13g2_buf_4 $x $y]
    foreach iterm $pins {
        move_to $iterm [[$leaf findITerm X] getNet]
    }
    lappend sram_leaves [list [$leaf findITerm A] $x $y 1]
}
set sram_pins [tcl::mathop::+ {*}[lmap leaf $sram_leaves {llength [clock_loads [[[[lindex $leaf 0] getInst] findITerm X] getNet]]}]]
if {$sram_pins != 20} {
    error "10_cts: expected 20 SRAM clock pins on clk_core, found $sram_pins"
}

# H-tree over the core to 16 taps, each at the middle of its sixteenth of the
# core, so that every tap is the same wire length and number of buffers from
# the tree's centre. Each group head hangs on the tap of its sixteenth
# through one level of buffers of at most eight loads.
set ::htree_cells {}
proc htree {x0 y0 x1 y1 levels} {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set buffer [new_clock_cell clk_htree_[llength $::htree_cells] sg13g2_buf_16 $x $y]
    lappend ::htree_cells $buffer
    if {$levels == 0} {
        return [list $buffer [list [list $buffer $x0 $y0 $x1 $y1]]]
    }
    if {$x1 - $x0 >= $y1 - $y0} {
        set halves [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]]
    } else {
        set halves [list [list $x0 $y0 $x1 $y] [list $x0 $y $x1 $y1]]
    }
    set taps {}
    foreach half $halves {
        lassign [htree {*}$half [expr {$levels - 1}]] child child_taps
        move_to [$child findITerm A] [[$buffer findITerm X] getNet]
        lappend taps {*}$child_taps
    }
    return [list $buffer $taps]
}

set core [$block getCoreArea]
lassign [htree [$core xMin] [$core yMin] [$core xMax] [$core yMax] 4] htree_root taps
proc tap_of {x y taps} {
    foreach tap $taps {
        lassign $tap buffer x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $buffer
        }
    }
    return ""
}

# Ungated registers of clk_core, in groups of at most 448 in each tap's part
# of the core, which leaves eight leaf places free for clusters of seven.
set free_by_tap [dict create]
set free_count 0
foreach iterm [clock_loads $core_net] {
    if {[is_clock_gate [$iterm getInst]]} {
        continue
    }
    if {![is_register $iterm]} {
        error "10_cts: [[$iterm getInst] getName] on clk_core is neither a register nor a clock gate"
    }
    set node [node_of $iterm 0]
    dict lappend free_by_tap [[tap_of [lindex $node 1] [lindex $node 2] $taps] getName] $node
    incr free_count
}
set free_groups 0
dict for {tap_name free_nodes} $free_by_tap {
    foreach part [partition $free_nodes [expr {([llength $free_nodes] + 447) / 448}]] {
        set x [expr {[tcl::mathop::+ {*}[lmap node $part {lindex $node 1}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap node $part {lindex $node 2}]] / [llength $part]}]
        set first [new_clock_cell clk_head_free_$free_groups sg13g2_buf_2 $x $y]
        set head [group_head $part $first]
        move_to [$head findITerm A] [[$first findITerm X] getNet]
        lappend head_nodes [node_of [$first findITerm A] 0]
        incr free_groups
    }
}
puts "10_cts: $free_count ungated registers in $free_groups groups"

set tap_nodes [dict create]
foreach node $head_nodes {
    lassign $node iterm x y
    set nearest [tap_of $x $y $taps]
    if {$nearest eq ""} {
        error "10_cts: group head [[$iterm getInst] getName] lies outside the core"
    }
    dict lappend tap_nodes [$nearest getName] $node
}
set tap_buffers 0
foreach tap $taps {
    set buffer [lindex $tap 0]
    if {![dict exists $tap_nodes [$buffer getName]]} {
        puts "10_cts: tap [$buffer getName] has no group head and goes"
        set net [[$buffer findITerm X] getNet]
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set ::tree_cells [lsearch -all -inline -not -exact $::tree_cells $buffer]
        continue
    }
    foreach cluster [clusters_of_eight [dict get $tap_nodes [$buffer getName]]] {
        set x [expr {[tcl::mathop::+ {*}[lmap node $cluster {lindex $node 1}]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap node $cluster {lindex $node 2}]] / [llength $cluster]}]
        set tap_buffer [new_clock_cell clk_tap_$tap_buffers sg13g2_buf_4 $x $y]
        incr tap_buffers
        move_to [$tap_buffer findITerm A] [[$buffer findITerm X] getNet]
        connect_nodes $cluster [[$tap_buffer findITerm X] getNet]
    }
}
puts "10_cts: [llength $head_nodes] group heads on [llength $taps] taps through $tap_buffers buffers, [llength $::htree_cells] H-tree buffers"
set core_top [list [list [$htree_root findITerm A] {*}[iterm_xy [$htree_root findITerm A]] 0]]

lassign [build_levels $sram_leaves 1 clk_sram] sram_depth sram_top
puts "10_cts: SRAM branch of [llength $sram_leaves] leaves, $sram_depth levels"

set ref_nodes {}
foreach iterm [clock_loads $ref_net] {
    lappend ref_nodes [node_of $iterm 0]
}
lassign [build_levels $ref_nodes 1 clk_ref] ref_depth ref_top
puts "10_cts: clk_ref tree of [llength $ref_nodes] registers, $ref_depth levels"

# Roots and trunks
#
# A sg13g2_buf_16 beside each clock port drives a trunk to the top of its
# tree, with a repeater at least every 400 um, so that the long wire from the
# west edge to the middle of the core is shared by every register. The SRAM
# branch has a root of its own on the core root's net.
set core_root [port_root clk_core clk_core_root]
set sram_root [new_clock_cell clk_sram_root sg13g2_buf_16 \
    [lindex [iterm_xy [$core_root findITerm X]] 0] [expr {[lindex [iterm_xy [$core_root findITerm X]] 1] - 20 * $dbu}]]
move_to [$sram_root findITerm A] [[$core_root findITerm X] getNet]
set register_root [new_clock_cell clk_core_register_root sg13g2_buf_16 \
    [lindex [iterm_xy [$core_root findITerm X]] 0] [expr {[lindex [iterm_xy [$core_root findITerm X]] 1] + 20 * $dbu}]]
move_to [$register_root findITerm A] [[$core_root findITerm X] getNet]
set core_trunk [trunk_to $register_root [lindex $core_top 0] 400]
set sram_trunk [trunk_to $sram_root [lindex $sram_top 0] 400]

# The SRAMs lie along 2.6 mm of the south edge and in the north-east corner,
# so the branch's upper nets get repeaters like the trunk on every load over
# 400 um from its driver. The branch only has to lead, so the extra stages on
# its far leaves need no balancing.
foreach inst $::tree_cells {
    if {![string match clk_sram_tree_* [$inst getName]]} {
        continue
    }
    lassign [iterm_xy [$inst findITerm X]] dx dy
    foreach iterm [clock_loads [[$inst findITerm X] getNet]] {
        lassign [iterm_xy $iterm] lx ly
        if {abs($lx - $dx) + abs($ly - $dy) > 400 * $dbu} {
            set node [node_of $iterm 0]
            $iterm disconnect
            incr sram_trunk [trunk_to $inst $node 400 clk_sram_repeater]
        }
    }
}
set ref_root [port_root clk_ref clk_ref_root]
set ref_trunk [trunk_to $ref_root [lindex $ref_top 0] 400]
puts "10_cts: trunk repeaters: $core_trunk to the register tree, $sram_trunk to the SRAM branch, $ref_trunk to the clk_ref tree"
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sizing
#
# Each tree cell gets the smallest buffer that drives its load, pins and
# estimated wire, within about 0.25 ns at the slow corner. A leaf's wire is
# taken at 2.5 times its half perimeter and other nets' at 1.3 times, as
# run11's routed leaves and upper nets came out. The capacities are
# read off the kit's slow tables at that edge. Any cell whose loads still see a
# slower edge than 0.18 ns at a clock pin of a register or gate, or 0.30 ns
# inside the tree, is sized up after the wires are estimated, for up to three
# rounds. The 0.18 ns keeps a clock pin under the sign-off's 150 ps at the
# typical corner, which reads at least 1.18 times faster.
set pin_caps [dict create]
proc pin_cap {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::pin_caps $key]} {
        dict set ::pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return [dict get $::pin_caps $key]
}

proc net_load {net} {
    set cap 0.0
    set xs {}
    set ys {}
    set registers 0
    foreach iterm [$net getITerms] {
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isInputSignal]} {
            set cap [expr {$cap + [pin_cap $iterm]}]
            if {[is_register $iterm]} {
                incr registers
            }
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set factor [expr {$registers > 0 ? 2.5 : 1.3}]
    set wire [expr {$factor * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    return [expr {$cap + $wire * 1.673e-4}]
}

set capacities {sg13g2_buf_2 0.06 sg13g2_buf_4 0.11 sg13g2_buf_8 0.25 sg13g2_buf_16 1e9}
foreach inst $::tree_cells {
    if {[string match clk_trunk_* [$inst getName]] || [string match *_root [$inst getName]]} {
        continue
    }
    set load [net_load [[$inst findITerm X] getNet]]
    foreach {master_name capacity} $capacities {
        if {$load <= $capacity} {
            break
        }
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        $inst swapMaster [[ord::get_db] findMaster $master_name]
    }
}
estimate_parasitics -placement

proc load_edge {inst} {
    set worst 0.0
    foreach iterm [clock_loads [[$inst findITerm X] getNet]] {
        set slew [get_property [sta_pin_of $iterm] slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc drives_registers {inst} {
    foreach iterm [clock_loads [[$inst findITerm X] getNet]] {
        if {[is_register $iterm] || [is_clock_gate [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set round 0} {$round < 3} {incr round} {
    set resized 0
    foreach inst $::tree_cells {
        set size [lsearch $sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1 || [string match clk_trunk_* [$inst getName]]} {
            continue
        }
        set target [expr {[drives_registers $inst] ? 0.18 : 0.30}]
        if {[load_edge $inst] > $target} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
            incr resized
        }
    }
    puts "10_cts: sizing round $round, $resized tree cells sized up for their edges"
    estimate_parasitics -placement
    if {$resized == 0} {
        break
    }
}
# Typical corner
#
# The sign-off judges clock pin slew at the typical corner, which this
# session does not load, so the tree is timed there in a session of its own
# (cts_typ_edges.tcl) and each driver that it lists is sized up one step. The
# target of 0.133 ns is the sign-off's 150 ps over 1.13, the largest ratio of
# slew on the sign-off's typical extraction of run12's final database to this
# stage's estimate, among the clock pins estimated over 0.08 ns.
proc typ_slow_drivers {round} {
    file mkdir $::build/reports
    write_db $::build/10_cts_typ.odb
    set ::env(TYP_EDGE_DB) $::build/10_cts_typ.odb
    set ::env(TYP_EDGE_TARGET) 0.133
    set ::env(TYP_EDGE_OUT) $::build/reports/cts_typ_edges_$round.txt
    exec [info nameofexecutable] -exit -no_init -threads $::env(FLOW_THREADS) \
        -log $::build/logs/10_cts_typ_$round.log flow/cts_typ_edges.tcl >@ stdout 2>@ stderr
    file delete $::build/10_cts_typ.odb
    set drivers {}
    set file [open $::env(TYP_EDGE_OUT)]
    foreach line [split [string trim [read $file]] "\n"] {
        if {$line ne ""} {
            lappend drivers [lindex $line 0]
        }
    }
    close $file
    return $drivers
}

for {set round 0} {1} {incr round} {
    set drivers [typ_slow_drivers $round]
    if {[llength $drivers] == 0} {
        break
    }
    if {$round == 3} {
        error "10_cts: [llength $drivers] clock drivers still over 0.133 ns at the typical corner after three rounds: $drivers"
    }
    foreach name $drivers {
        set inst [$block findInst $name]
        set size [lsearch $sizes [[$inst getMaster] getName]]
        if {[lsearch -exact $::tree_cells $inst] < 0 || $size < 0 || $size == [llength $sizes] - 1} {
            error "10_cts: clock driver $name ([[$inst getMaster] getName]) is over 0.133 ns at the typical corner and cannot be sized up"
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
    }
    puts "10_cts: typical round $round, [llength $drivers] tree cells sized up for their edges"
    estimate_parasitics -placement
}

set by_master [dict create]
foreach inst $::tree_cells {
    dict incr by_master [[$inst getMaster] getName]
}
puts "10_cts: [llength $::tree_cells] tree cells: [lsort -stride 2 -index 0 $by_master]"

# Groups: the registers behind each clock gate, and the ungated ones.
proc group_arrivals {min_max} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set clk [$inst findITerm CLK]
        if {$clk eq "NULL" || [$clk getNet] eq "NULL" || ![is_register $clk]} {
            continue
        }
        set iterm $clk
        set group ungated
        while {1} {
            set net [$iterm getNet]
            if {[$net getName] eq "clk_ref"} {
                set group clk_ref
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            if {[is_clock_gate [$driver getInst]] || [string match clk_head_free_* [[$driver getInst] getName]]} {
                set group [[$driver getInst] getName]
                break
            }
            set iterm [[$driver getInst] findITerm A]
            if {$iterm eq "NULL"} {
                break
            }
        }
        dict lappend groups $group [get_property [sta_pin_of $clk] arrival_${min_max}_rise]
    }
    set result {}
    dict for {group values} $groups {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend result [list $group [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return [lsort -real -index 2 $result]
}
foreach group [group_arrivals max] {
    lassign $group name count mean earliest latest
    puts [format "10_cts: group %-56s %4d registers, mean %.3f ns, %.3f to %.3f ns" $name $count $mean $earliest $latest]
}

# Group trims
#
# The groups' mean arrivals differ with their wire, mostly between a few
# registers near their head and a few hundred spread wide. A group that is
# early by more than 0.1 ns at the slow corner gets one cell ahead of its
# head, chosen by the delay it needs: a buffer or one of the kit's delay
# cells. For a gate's group it is put in front of the gate's clock pin, and
# for an ungated group the first cell of its head becomes that cell.
set trim_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set trim_guess {0.15 0.35 0.55 0.85}
proc trim_cell_for {deficit} {
    set best 0
    set best_error 1e9
    foreach cell $::trim_cells guess $::trim_guess {
        if {abs($guess - $deficit) < $best_error} {
            set best_error [expr {abs($guess - $deficit)}]
            set best $cell
        }
    }
    return $best
}

# The target is the latest mean of a group of at least 32 registers before
# any trim, so that one small group far from its head does not set it.
set untrimmed [group_arrivals max]
set target [tcl::mathfunc::max {*}[lmap group $untrimmed {expr {[lindex $group 0] ne "clk_ref" && [lindex $group 1] >= 32 ? [lindex $group 2] : 0}}]]
set trims [dict create]
set trim_count 0
proc add_trim {group_inst cell} {
    if {[dict exists $::trims [$group_inst getName]]} {
        set front [$::block findInst [lindex [dict get $::trims [$group_inst getName]] 0]]
        set trim [cell_before [$front findITerm A] $cell clk_trim_$::trim_count]
        incr ::trim_count
    } elseif {[is_clock_gate $group_inst]} {
        set trim [cell_before [$group_inst findITerm CLK] $cell clk_trim_$::trim_count]
        incr ::trim_count
    } else {
        $group_inst swapMaster [[ord::get_db] findMaster $cell]
        set trim $group_inst
    }
    dict set ::trims [$group_inst getName] [linsert [expr {[dict exists $::trims [$group_inst getName]] ? [dict get $::trims [$group_inst getName]] : {}}] 0 [$trim getName]]
}

set largest [expr {[lindex $trim_guess end]}]
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach group [group_arrivals max] {
        lassign $group name count mean
        if {$name eq "clk_ref" || $name eq "ungated"} {
            continue
        }
        set deficit [expr {$target - $mean}]
        set inst [$block findInst $name]
        if {$deficit <= 0.15 && $deficit >= -0.15} {
            continue
        }
        if {![dict exists $trims $name]} {
            if {$deficit < 0 || $round > 0} {
                continue
            }
            while {$deficit > $largest + 0.15} {
                add_trim $inst [lindex $trim_cells end]
                set deficit [expr {$deficit - $largest}]
            }
            add_trim $inst [trim_cell_for $deficit]
            incr changed
            continue
        }
        set trim [$block findInst [lindex [dict get $trims $name] 0]]
        set index [lsearch $trim_cells [[$trim getMaster] getName]]
        if {$deficit > 0 && $index < [llength $trim_cells] - 1} {
            $trim swapMaster [[ord::get_db] findMaster [lindex $trim_cells [expr {$index + 1}]]]
        } elseif {$deficit > 0} {
            add_trim $inst [trim_cell_for $deficit]
        } elseif {$index > 0} {
            $trim swapMaster [[ord::get_db] findMaster [lindex $trim_cells [expr {$index - 1}]]]
        } else {
            continue
        }
        incr changed
    }
    puts [format "10_cts: trim round %d towards %.3f ns, %d groups changed" $round $target $changed]
    if {$changed == 0} {
        break
    }
    estimate_parasitics -placement
}
set groups [group_arrivals max]
set means [lmap group $groups {expr {[lindex $group 0] eq "clk_ref" ? [lindex $groups end 2] : [lindex $group 2]}}]
puts [format "10_cts: %d groups, %d trimmed (%d cells added), means %.3f to %.3f ns at the slow corner" \
    [llength $groups] [dict size $trims] $trim_count [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# Lead of the SRAM branch over the register tree: the mean clock arrival at
# the register clock pins less the latest arrival at an SRAM clock pin, with
# late arrivals ("max", the slow corner) or early ones ("min", the fast corner).
proc branch_lead {min_max} {
    set sram_latest -1e9
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_${min_max}_rise]
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            if {$arrival > $sram_latest} {
                set sram_latest $arrival
            }
        } elseif {![string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [list [expr {$sum / $count - $sram_latest}] [expr {$sum / $count}] $sram_latest]
}

# The branch should lead by about 1.0 ns at the slow corner and by at least
# 0.55 ns at the fast corner: the plan asks for 0.45 ns, in run7 the final
# extraction read 0.065 ns less than the tree stage's estimate, and the trims
# leave a group up to 0.15 ns (about 0.06 ns fast) off its target. Too little
# lead delays the register tree at its root, too much delays the branch at
# its root, one cell at a time.
proc delay_input {inst cell name} {
    cell_before [$inst findITerm A] $cell $name
}

# The mean lead leaves out a register in an early group and the derate, so
# the loop also stops only once every register-to-SRAM input holds with
# revision B's 60 ps of uncertainty (0.02 ns over this constraint's) and the
# 0.065 ns that run7's extraction lost against the estimate.
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
proc sram_input_hold {scene} {
    set path [find_timing_paths -path_delay min -from [all_registers -edge_triggered] -to $::sram_inputs \
        -scenes $scene -group_path_count 1]
    if {[llength $path] == 0} {
        error "10_cts: no register-to-SRAM hold path at the $scene corner"
    }
    return [expr {[get_property [lindex $path 0] slack] - 0.02}]
}
set lead_cells 0
while {1} {
    lassign [branch_lead max] lead_slow mean_slow sram_slow
    lassign [branch_lead min] lead_fast mean_fast sram_fast
    set hold [expr {min([sram_input_hold slow], [sram_input_hold fast])}]
    puts [format "10_cts: register mean %.3f / %.3f ns, latest SRAM %.3f / %.3f ns, lead %.3f / %.3f ns (late slow / early fast), SRAM input hold %.3f ns" \
        $mean_slow $mean_fast $sram_slow $sram_fast $lead_slow $lead_fast $hold]
    if {$lead_cells >= 8} {
        error "10_cts: the SRAM branch lead did not settle after $lead_cells cells"
    }
    if {$lead_fast < 0.55 - 0.15 || $lead_slow < 1.0 - 0.3} {
        delay_input $register_root sg13g2_dlygate4sd3_1 clk_core_lead_$lead_cells
    } elseif {$lead_slow < 1.0 || $lead_fast < 0.55 || $hold < 0.065} {
        delay_input $register_root sg13g2_buf_4 clk_core_lead_$lead_cells
    } elseif {$lead_slow > 1.2 && $lead_fast > 0.63 && $hold > 0.065 + 0.15} {
        delay_input $sram_root sg13g2_buf_4 clk_sram_lead_$lead_cells
    } else {
        break
    }
    incr lead_cells
    estimate_parasitics -placement
}

# Fanout of every clock driver, and no register on a net that also drives
# tree cells.
set worst_fanout 0
set worst_net ""
set strays 0
foreach net [clock_tree_nets] {
    set loads [clock_loads $net]
    if {[llength $loads] > $worst_fanout} {
        set worst_fanout [llength $loads]
        set worst_net [$net getName]
    }
    set registers 0
    set cells 0
    foreach iterm $loads {
        if {[is_register $iterm]} {
            incr registers
        } else {
            incr cells
        }
    }
    if {$registers > 0 && $cells > 0} {
        puts "10_cts: clock net [$net getName] drives $registers registers and $cells tree cells"
        incr strays
    }
}
puts "10_cts: largest clock fanout $worst_fanout ($worst_net)"
if {$worst_fanout > 8} {
    error "10_cts: clock net $worst_net drives $worst_fanout loads, over the fanout limit of 8"
}
if {$strays > 0} {
    error "10_cts: $strays clock nets drive both registers and tree cells"
}
# Every clock pin's edge at the slow corner, and the longest clock wire.
proc clock_edges {} {
    set worst 0.0
    set worst_pin ""
    set longest 0
    set longest_net ""
    foreach net [clock_tree_nets] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [iterm_xy $driver] dx dy
        }
        foreach iterm [clock_loads $net] {
            set pin [sta_pin_of $iterm]
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$driver ne "NULL"} {
                lassign [iterm_xy $iterm] lx ly
                set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
                if {$distance > $longest} {
                    set longest $distance
                    set longest_net [$net getName]
                }
            }
        }
    }
    return [list $worst $worst_pin [expr {$longest / 1000.0}] $longest_net]
}
lassign [clock_edges] worst_edge worst_edge_pin longest longest_net
puts [format "10_cts: slowest clock edge %.3f ns at %s, longest driver to load %.0f um on %s" \
    $worst_edge $worst_edge_pin $longest $longest_net]
if {$worst_edge > 0.8} {
    error "10_cts: a clock edge of $worst_edge ns at $worst_edge_pin is over revision B's 0.8 ns"
}

# Port registers against the mean clock arrival of their clock, late at the
# slow corner, which is how the sign-off counts port budgets: flops on a path
# from a data input or to a data output.
proc port_register_spread {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {![string match scan_* $name] && ![string match rst_* $name] && $name ne "test_mode"} {
            lappend inputs $port
        }
    }
    set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_*]
    set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
        [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]
    set arrivals [dict create]
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {![string match sg13g2_*df* [get_property $cell ref_name]]} {
            continue
        }
        set clock_pin [get_pins [get_full_name $cell]/CLK]
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        dict set arrivals [get_name [lindex $clocks 0]] [get_full_name $cell] [get_property $clock_pin arrival_max_rise]
    }
    set result {}
    dict for {clock registers} $arrivals {
        set values [dict values $registers]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set worst 0.0
        set worst_register ""
        dict for {register arrival} $registers {
            if {abs($arrival - $mean) > abs($worst)} {
                set worst [expr {$arrival - $mean}]
                set worst_register $register
            }
        }
        lappend result [list $clock [llength $values] $mean $worst $worst_register]
    }
    return $result
}
foreach entry [port_register_spread] {
    lassign $entry clock count mean worst worst_register
    puts [format "10_cts: %s port registers %d, mean clock arrival %.3f ns, furthest %+.3f ns (%s)" \
        $clock $count $mean $worst $worst_register]
}

set_placement_padding -global -left 1 -right 1
detailed_placement

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc flow/dsrx_func.sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10 -skip_last_gasp
remove_rebuffer_chains 10_cts
report_worst_slack -max -digits 3

# Hold repair with scan_en free, so that the shift paths between neighbouring
# scan flops are repaired with the functional ones.
unset_case_analysis [get_ports scan_en]
isolate_scan_inputs 10_cts 0.05
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# In run5 hold repair put a 0.68 ns delay cell on a register output that feeds
# a scan input and a clock gate's enable, which left -0.733 ns of setup slack:
# a second setup pass mends what hold repair broke.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 5 -skip_last_gasp
remove_rebuffer_chains 10_cts
report_worst_slack -max -digits 3

detailed_placement
check_placement -verbose
estimate_parasitics -placement

file mkdir $build/reports
lassign [branch_lead max] lead_slow mean_slow sram_slow
lassign [branch_lead min] lead_fast mean_fast sram_fast
set summary [open $build/reports/cts_sram_branch.txt w]
puts $summary [format "tree cells: %d, of them %d trims and %d lead cells" [llength $::tree_cells] $trim_count $lead_cells]
puts $summary [format "register tree mean arrival: %.3f ns late (slow), %.3f ns early (fast)" $mean_slow $mean_fast]
puts $summary [format "latest SRAM clock arrival: %.3f ns late (slow), %.3f ns early (fast)" $sram_slow $sram_fast]
puts $summary [format "SRAM branch lead: %.3f ns (slow), %.3f ns (fast)" $lead_slow $lead_fast]
close $summary
report_checks -path_delay min -group_path_count 5 -scenes slow -digits 3 \
    -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] > $build/reports/cts_sram_hold_slow.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3 \
    -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] > $build/reports/cts_sram_hold_fast.txt
report_checks -path_delay max -group_path_count 10 -scenes slow -digits 3 -fields {slew cap fanout} > $build/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -scenes fast -digits 3 > $build/reports/cts_hold.txt
report_clock_skew > $build/reports/cts_skew.txt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

global_connect
write_db $build/10_cts.odb
