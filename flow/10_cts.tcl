# Clock trees, the early SRAM branch, and setup and hold repair on the built tree
source flow/setup.tcl
open_stage 09_dpl

set block [ord::get_db_block]

source flow/repair.tcl
remove_rebuffer_chains 10_cts

proc sta_pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set core_net [[$block findBTerm clk_core] getNet]
set core_pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {[$core_pin_box xMax] + 30000}]
set root_y [$core_pin_box yMin]
set dbu [$block getDbUnitsPerMicron]

# Review finding R4: SRAM input hold is up to 1.06 ns at the slow corner, so
# the macros' clock pins leave the register tree for a branch of their own,
# which the tree builder buffers separately and which hangs on the clock port
# ahead of the register tree.
set sram_net [odb::dbNet_create $block clk_sram]
$sram_net setSigType CLOCK
set sram_pins 0
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        $iterm disconnect
        $iterm connect $sram_net
        incr sram_pins
    }
}
if {$sram_pins != 20} {
    error "10_cts: expected 20 SRAM clock pins on clk_core, found $sram_pins"
}
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_sram_root]
$sram_root setLocation $root_x $root_y
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $core_net
[$sram_root findITerm X] connect $sram_net
global_connect

# The kit's fanout limit of 8 holds on the clock too: leaves of 8 sinks. At
# 100 um between buffers the tree was 4.2 ns deep at the slow corner, at 250 um
# 3.3 ns, with the same spread.
#
# The builder's own insertion-delay balancing is off. In run7 it delayed the
# register tree behind eleven sg13g2_buf_16 strung from the port to the middle
# of the core, and hung the west-edge leaves on a 1.3 mm net, which put four
# port registers 0.65 to 0.81 ns behind the mean. The SRAM branch and the
# clock gates' subtrees are balanced below instead.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -apply_ndr none -repair_clock_nets -no_insertion_delay

# If the tree builder has hung the branch's root on a leaf of the register
# tree, put it back on the clock port.
set sram_input [$sram_root findITerm A]
if {[[$sram_input getNet] getName] ne [$core_net getName]} {
    puts "10_cts: SRAM branch root moved back from [[$sram_input getNet] getName] to the clock port"
    $sram_input disconnect
    $sram_input connect $core_net
}

# The kit's fanout limit of 8 binds every clock driver too. The tree builder
# leaves the root buffer of a gated subtree whose sinks lie within one
# buffer distance driving all its leaf buffers (run5: 23 roots with 32 loads,
# and 247.62 ps of clock slew at the typical corner at four register clock
# pins). Each such driver's loads are split by position into groups of at
# most eight, each behind a buffer of its own, so that all its loads get the
# same extra stage; the group balancing below evens out the groups.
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
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master getType] ne "CORE"} {
                continue
            }
            set name [$master getName]
            if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || $name eq "sg13g2_slgcp_1"} {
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

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Splits a list of {iterm x y} by halves along its longer side until each
# part holds at most limit loads.
proc split_by_position {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_position [lrange $sorted $half end] $limit]]
}

set ::fanout_buffers 0
proc split_clock_fanout {limit} {
    foreach net [clock_tree_nets] {
        while {[llength [clock_loads $net]] > $limit} {
            set items {}
            foreach iterm [clock_loads $net] {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend items [list $iterm $x $y]
            }
            set groups [split_by_position $items $limit]
            puts "10_cts: clock net [$net getName] drives [llength $items] loads, split into [llength $groups] groups"
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            foreach group $groups {
                set pins [lmap item $group {sta_pin_of [lindex $item 0]}]
                set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]) / $dbu}]
                set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]) / $dbu}]
                set name clk_fanout_$::fanout_buffers
                insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 \
                    -location [list $x $y] -buffer_name $name -net_name $name
                incr ::fanout_buffers
            }
        }
    }
}

proc max_clock_fanout {} {
    set worst 0
    set worst_net ""
    foreach net [clock_tree_nets] {
        set count [llength [clock_loads $net]]
        if {$count > $worst} {
            set worst $count
            set worst_net [$net getName]
        }
    }
    return [list $worst $worst_net]
}

# The tree builder balances the clock gates' subtrees against the ungated tree
# coarsely: after it, the groups' mean arrivals at the slow corner spread over
# about 0.9 ns, while each group spreads by less than 0.2 ns. Each group (the
# subtree of one clock gate, or the ungated tree) is therefore delayed at its
# entry by buffers until its mean is within a buffer of the latest group's.

# Buffers of the tree above a clock gate, which the gate's subtree shares with
# the others: a group must not be delayed there.
proc shared_buffers {port_net} {
    set shared [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set iterm [$inst findITerm CLK]
        while {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $port_net} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set parent [$driver getInst]
            dict set shared [$parent getName] 1
            set iterm [$parent findITerm A]
            if {$iterm eq "NULL"} {
                break
            }
        }
    }
    return $shared
}

# Entry of a register's clock group: walks up from its clock pin through the
# tree's buffers to a clock gate's CLK (the gate's group), or to the top of a
# branch that holds only ungated registers, below the shared buffers or the
# clock port. Returns the entry pin and the group's name.
proc clock_entry_of {iterm port_net shared} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq $port_net} {
            return [list $iterm "ungated [[$iterm getInst] getName]"]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list $iterm other_clock]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            return [list [$inst findITerm CLK] [$inst getName]]
        }
        if {[dict exists $shared [$inst getName]]} {
            return [list $iterm "ungated [[$iterm getInst] getName]"]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            error "10_cts: [$inst getName] ([[$inst getMaster] getName]) in the clock tree is neither a buffer nor a clock gate"
        }
    }
}


# Groups of the core clock's registers: name, entry pin, mean arrival
# (min_max "max": late at the slow corner, "min": early at the fast one) and size.
proc clock_groups {min_max} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk_core] getNet]
    set shared [shared_buffers $port_net]
    set entries [dict create]
    set arrivals [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![$master isSequential] || [$master getName] eq "sg13g2_slgcp_1"} {
            continue
        }
        set clk [$inst findITerm CLK]
        if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
            continue
        }
        lassign [clock_entry_of $clk $port_net $shared] entry group
        if {$group eq "other_clock"} {
            continue
        }
        if {[dict exists $entries $group] && [dict get $entries $group] ne $entry} {
            error "10_cts: clock group $group has more than one entry"
        }
        dict set entries $group $entry
        dict lappend arrivals $group [get_property [sta_pin_of $clk] arrival_${min_max}_rise]
    }
    set groups {}
    dict for {group values} $arrivals {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend groups [list $group [dict get $entries $group] $mean [llength $values]]
    }
    return $groups
}

# One buffer ahead of an entry pin, beside its instance.
set ::clock_buffers 0
proc delay_entry {iterm cell prefix} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set name ${prefix}_$::clock_buffers
    insert_buffer -net [[$iterm getNet] getName] -load_pins [sta_pin_of $iterm] -buffer_cell $cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name $name
    incr ::clock_buffers
}

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# insert_buffer puts the buffer in the module of the loads, whose odb name
# escapes the brackets of generate blocks.
proc clock_output_net {made} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $made]]]
    if {$inst eq "NULL"} {
        error "10_cts: insert_buffer made no [get_full_name $made]"
    }
    set net [[$inst findITerm X] getNet]
    $net setSigType CLOCK
    return $net
}

# SRAM clock leaves. The builder gives the twenty SRAM clock pins a few leaf
# buffers whose nets run up to 1 mm along the macro rows (0.44 ns edges in
# run6 against the 0.38 ns that the fast corner's Liberty allows). Each
# SRAM's clock pins get a sg13g2_buf_16 of their own beside them, driven from
# the old leaf's input so that the branch keeps its depth, and the old leaf
# goes.
set leaf_loads [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach pin_name {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict lappend leaf_loads [[$iterm getNet] getName] $iterm
        }
    }
}
set sram_leaf_master [[ord::get_db] findMaster sg13g2_buf_16]
set sram_leaves 0
dict for {net_name sram_pins} $leaf_loads {
    set net [$block findNet $net_name]
    set leaf [[$net getFirstOutput] getInst]
    if {$leaf eq $sram_root || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        error "10_cts: SRAM clock net $net_name is driven by [$leaf getName], not a leaf buffer"
    }
    set parent [[$leaf findITerm A] getNet]
    set by_sram [dict create]
    foreach iterm $sram_pins {
        dict lappend by_sram [[$iterm getInst] getName] $iterm
    }
    dict for {sram_name pins} $by_sram {
        set macro_box [[$block findInst $sram_name] getBBox]
        set pin_box [[lindex $pins 0] getBBox]
        if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
            set y [expr {[$macro_box yMin] - 8 * $dbu}]
        } else {
            set y [expr {[$macro_box yMax] + 8 * $dbu}]
        }
        set name clk_sram_leaf_$sram_leaves
        set buffer [odb::dbInst_create $block $sram_leaf_master $name]
        $buffer setLocation [$pin_box xMin] $y
        $buffer setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block ${name}_net]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf_net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        incr sram_leaves
    }
    # A leaf net that also feeds a buffer of the branch (the builder's wire
    # repair puts one on the way to the bitmap SRAMs) stays. Otherwise the
    # builder's dummy loads (no output net), which balanced it, go with it.
    set dummies {}
    set feeds 0
    foreach iterm [clock_loads $net] {
        set load [$iterm getInst]
        set drives 0
        foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set drives 1
            }
        }
        if {$drives} {
            incr feeds
        } else {
            lappend dummies $load
        }
    }
    if {$feeds > 0} {
        puts "10_cts: SRAM clock net $net_name keeps [$leaf getName], which also feeds $feeds buffers"
        continue
    }
    foreach load $dummies {
        odb::dbInst_destroy $load
    }
    [$leaf findITerm A] disconnect
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
}
global_connect
puts "10_cts: $sram_leaves SRAM clock leaf buffers beside the macros"
# A macro whose two clock pins sat on different leaf nets has two leaves.
dict for {net_name sram_pins} $leaf_loads {
    foreach iterm $sram_pins {
        set owners [lsort -unique [lmap load [clock_loads [$iterm getNet]] {[$load getInst] getName}]]
        if {[llength $owners] != 1} {
            error "10_cts: the clock leaf of [[$iterm getInst] getName] also drives [llength $owners] other cells"
        }
    }
}

# Root buffer beside the port. The builder leaves the port driving the tree's
# first cells in the middle of the core (run7: 1.26 mm of wire and a 1.11 ns
# edge at clkbuf_0_clk_core), so the port's driver would set the tree's edge.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set made [insert_buffer -net [$core_net getName] -buffer_cell sg13g2_buf_16 \
    -location [list [expr {double([$port_box xMax]) / $dbu + 10}] [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]] \
    -buffer_name clk_core_root -net_name clk_core_root]
set root_net [clock_output_net $made]
puts "10_cts: root buffer [get_full_name $made] beside the clock port drives [llength [clock_loads $root_net]] loads"

# Trunk repeaters. Loads further than 400 um from their driver get a
# sg13g2_buf_16 every 400 um on the way, shared by loads within 150 um of each
# other, so that no clock net of A is slower than B's 0.8 ns, and the trunk's
# edges are like the leaves'.
set ::trunk_buffers 0
proc trunk_repeaters {max_distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {$max_distance * $dbu}]
    set queue [clock_tree_nets]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [iterm_xy $driver] dx dy
        set far {}
        foreach iterm [clock_loads $net] {
            lassign [iterm_xy $iterm] lx ly
            if {abs($lx - $dx) + abs($ly - $dy) > $step} {
                lappend far [list $iterm $lx $ly]
            }
        }
        while {[llength $far] > 0} {
            lassign [lindex $far 0] first fx fy
            set group {}
            set rest {}
            foreach item $far {
                lassign $item iterm lx ly
                if {[llength $group] < 8 && abs($lx - $fx) + abs($ly - $fy) <= 150 * $dbu} {
                    lappend group $item
                } else {
                    lappend rest $item
                }
            }
            set far $rest
            set gx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set gy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            # one step along the path, across first, then up or down
            set across [expr {$gx - $dx}]
            if {abs($across) >= $step} {
                set x [expr {$dx + ($across > 0 ? $step : -$step)}]
                set y $dy
            } else {
                set x $gx
                set y [expr {$dy + ($gy > $dy ? 1 : -1) * ($step - abs($across))}]
            }
            set name clk_trunk_$::trunk_buffers
            set made [insert_buffer -net [$net getName] -load_pins [lmap item $group {sta_pin_of [lindex $item 0]}] \
                -buffer_cell sg13g2_buf_16 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name $name]
            incr ::trunk_buffers
            lappend queue [clock_output_net $made]
        }
    }
}
trunk_repeaters 400
puts "10_cts: $::trunk_buffers trunk repeaters on clock loads over 400 um from their driver"

# Registers on an upper net of the tree, beside its buffers, get a leaf
# buffer of their own, so that every register clock pin sits on a leaf net
# with the same number of stages as its neighbours. Clock gates are sinks of
# the tree like registers, so a leaf may hold both.
proc is_register {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master getType] eq "CORE" && [$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"}]
}

# A tree buffer or inverter on the net, which the builder's dummy loads
# (clkload*, no output net) are not.
proc drives_clock {iterm} {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]} {
        return 0
    }
    foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [clock_loads [$out getNet]]] > 0} {
            return 1
        }
    }
    return 0
}

proc stray_registers {} {
    set found {}
    foreach net [clock_tree_nets] {
        set registers {}
        set others 0
        foreach iterm [clock_loads $net] {
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[is_register $iterm]} {
                lappend registers $iterm
            } elseif {[drives_clock $iterm]} {
                incr others
            }
        }
        if {[llength $registers] > 0 && $others > 0} {
            lappend found [list $net $registers]
        }
    }
    return $found
}

set ::leaf_buffers 0
foreach entry [stray_registers] {
    lassign $entry net registers
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $registers {lindex [iterm_xy $iterm] 0}]] / double([llength $registers]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $registers {lindex [iterm_xy $iterm] 1}]] / double([llength $registers]) / $dbu}]
    set name clk_leaf_$::leaf_buffers
    set made [insert_buffer -net [$net getName] -load_pins [lmap iterm $registers {sta_pin_of $iterm}] \
        -buffer_cell sg13g2_buf_8 -location [list $x $y] -buffer_name $name -net_name $name]
    clock_output_net $made
    incr ::leaf_buffers
}
puts "10_cts: $::leaf_buffers leaf buffers for registers on upper tree nets"

split_clock_fanout 8
puts "10_cts: $::fanout_buffers buffers split clock drivers to at most 8 loads"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A buffer of the chain takes about 0.1 ns at the slow corner; three rounds of
# insertion, each re-measured, bring every group within one buffer.
set buffer_delay 0.1
for {set balance_round 0} {$balance_round < 3} {incr balance_round} {
    set groups [clock_groups max]
    set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 2}]]
    set earliest [tcl::mathfunc::min {*}[lmap group $groups {lindex $group 2}]]
    puts [format "10_cts: balance round %d, %d groups, mean arrivals %.3f to %.3f ns" $balance_round [llength $groups] $earliest $latest]
    set inserted 0
    foreach group $groups {
        lassign $group name entry mean size
        set count [expr {int(($latest - $mean) / $buffer_delay)}]
        for {set i 0} {$i < $count} {incr i} {
            delay_entry $entry sg13g2_buf_2 clk_balance
            incr inserted
        }
    }
    puts "10_cts: balance round $balance_round inserted $inserted buffers"
    if {$inserted == 0} {
        break
    }
    estimate_parasitics -placement
}
foreach group [lsort -real -index 2 [clock_groups max]] {
    puts [format "10_cts: group %-56s %5d registers, mean %.3f ns" [lindex $group 0] [lindex $group 3] [lindex $group 2]]
}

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
# 0.50 ns at the fast corner: the plan asks for 0.45 ns, and in run7 the final
# extraction read 0.065 ns less than the tree stage's estimate. Too little
# lead delays the register tree at its roots; more than 1.2 ns at the slow
# corner, with the fast lead above 0.58 ns, delays the branch.
set sram_entry [$sram_root findITerm A]
set register_entries {}
foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $sram_root && [$iterm isInputSignal]} {
        lappend register_entries $iterm
    }
}
set lead_buffers 0
while {1} {
    lassign [branch_lead max] lead_slow mean_slow sram_slow
    lassign [branch_lead min] lead_fast mean_fast sram_fast
    puts [format "10_cts: register mean %.3f / %.3f ns, latest SRAM %.3f / %.3f ns, lead %.3f / %.3f ns (late slow / early fast)" \
        $mean_slow $mean_fast $sram_slow $sram_fast $lead_slow $lead_fast]
    if {$lead_buffers >= 16} {
        error "10_cts: the SRAM branch lead did not settle after $lead_buffers buffers"
    }
    if {$lead_slow < 1.0 || $lead_fast < 0.50} {
        foreach iterm $register_entries {
            delay_entry $iterm sg13g2_buf_8 clk_core_delay
        }
    } elseif {$lead_slow > 1.2 && $lead_fast > 0.58} {
        delay_entry $sram_entry sg13g2_buf_8 clk_sram_delay
    } else {
        break
    }
    incr lead_buffers
    estimate_parasitics -placement
}

lassign [max_clock_fanout] worst_fanout worst_net
puts "10_cts: largest clock fanout $worst_fanout ($worst_net)"
if {$worst_fanout > 8} {
    error "10_cts: clock net $worst_net drives $worst_fanout loads, over the fanout limit of 8"
}
set strays [stray_registers]
if {[llength $strays] > 0} {
    error "10_cts: [llength $strays] upper tree nets still clock registers, first [[lindex $strays 0 0] getName]"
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
puts $summary [format "clock balance and lead buffers: %d" $::clock_buffers]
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
