# Clock arrival of the registers on port paths
#
# Port budgets count from the mean clock arrival at the registers, and the
# sign-off wants every register on a port path within 0.5 ns of that mean at
# every corner. In run7's first whole sign-off, three of them were 0.544 ns
# behind it at the slow corner (u_los/valid_words[1] and [2], u_align's
# valid_stage[1]): their leaf buffer, clkbuf_leaf_13_clk_core_regs, hangs at
# the far end of a 0.36 pF branch and adds 0.45 ns, and the leaves around it
# are as late. Registers later than the mean by more than the window move,
# together where they lie within 100 um, to a new leaf buffer beside them,
# fed from a clock net of the same clock gate (or of none) that has a free
# load, through a chain of buffers sized to bring them within 0.25 ns of the
# mean on placement estimates. Hold repair follows in the ECO round.

# Flops on a path from an input other than a clock, reset, scan or test port,
# or on a path to an output other than a scan output.
proc eco_port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {![string match scan_* $name] && ![string match rst_* $name] && $name ne "test_mode"} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        error "eco_port_registers: no data ports found"
    }
    set registers [dict create]
    set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
        [get_fanin -to $outputs -startpoints_only -flat]]
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set iterm [eco_iterm $pin]
        set inst [$iterm getInst]
        if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
            dict set registers [$inst getName] $inst
        }
    }
    return [dict values $registers]
}

# The clock gate that a clock net hangs below, through buffers and
# inverters, or "root" for the clock port.
proc eco_clock_gate_above {net} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return root
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            error "eco_clock_gate_above: [$inst getName] has no input net"
        }
    }
    error "eco_clock_gate_above: no end to the tree above [$net getName]"
}

proc eco_clock_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc eco_port_register_clocks {stage window} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers [eco_port_registers]
    set sum 0.0
    set late {}
    foreach inst $registers {
        set arrival [eco_clock_arrival $inst]
        set sum [expr {$sum + $arrival}]
        lappend late [list $inst $arrival]
    }
    set mean [expr {$sum / [llength $registers]}]
    set arrivals $late
    set late {}
    foreach entry [lsort -real -decreasing -index 1 $arrivals] {
        if {[lindex $entry 1] > $mean + $window} {
            lappend late $entry
        }
    }
    puts "$stage: [llength $registers] port registers, mean clock arrival [format %.3f $mean] ns, [llength $late] more than $window ns behind it"
    if {[llength $late] == 0} {
        return
    }

    # Feeds: clock nets of the same gate driven by a buffer with a free
    # load, whose driver's output arrives 0.2 to 1.2 ns ahead of the mean,
    # within 800 um. In the trials on run7 the wire and the leaf buffer added
    # about 0.3 ns, and no such net arrived late enough for them alone, so a
    # chain of sg13g2_buf_2 beside the leaf (about 0.1 ns each at the slow
    # corner, as in the tree stage's group balancing) makes up the rest. The wire from the feed to the new leaf buffer and the
    # buffer itself make up the difference; each feed is tried, nearest
    # first, until the moved registers arrive within 0.25 ns of the mean.
    set feeds {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        if {$loads >= 8} {
            continue
        }
        set out [get_property [get_pins "[[$driver getInst] getName]/X"] arrival_max_rise]
        if {$out < $mean - 1.2 || $out > $mean - 0.2} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        lappend feeds [list $net $out $x $y [eco_clock_gate_above $net]]
    }

    # Late registers within 100 um of the first of a group share its leaf.
    set groups {}
    foreach entry $late {
        lassign $entry inst arrival
        lassign [$inst getLocation] rx ry
        set gate [eco_clock_gate_above [[$inst findITerm CLK] getNet]]
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] members gx gy group_gate
            if {[llength $members] < 8 && $group_gate eq $gate && abs($gx - $rx) + abs($gy - $ry) < 100 * $dbu} {
                lset groups $i 0 [concat $members [list $inst]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list [list $inst] $rx $ry $gate]
        }
    }

    set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
    set index 0
    foreach group $groups {
        lassign $group members gx gy gate
        set near {}
        foreach feed $feeds {
            lassign $feed net out x y feed_gate
            set distance [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$feed_gate eq $gate && $distance <= 800 * $dbu} {
                lappend near [list $distance $net $out]
            }
        }
        set near [lsort -real -index 0 $near]
        set names [lmap inst $members {$inst getName}]
        if {[llength $near] == 0} {
            puts "$stage: no feed within 800 um for $names, left"
            continue
        }
        set name clk_port_leaf_$index
        incr index
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation $gx $gy
        $buffer setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block ${name}_net]
        $leaf_net setSigType CLOCK
        [$buffer findITerm X] connect $leaf_net
        set old_nets {}
        foreach inst $members {
            set iterm [$inst findITerm CLK]
            lappend old_nets [$iterm getNet]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        set accepted ""
        set chain {}
        foreach candidate [lrange $near 0 3] {
            lassign $candidate distance net out
            # First the leaf alone, then a chain sized by the remaining gap.
            [$buffer findITerm A] connect $net
            estimate_parasitics -placement
            set arrival [eco_group_arrival $members]
            set steps [expr {int(round(($mean - $arrival) / 0.1))}]
            if {$steps > 0 && $steps <= 30} {
                [$buffer findITerm A] disconnect
                set chain [eco_clock_chain $name $net $buffer $steps $gx $gy]
                estimate_parasitics -placement
                set arrival [eco_group_arrival $members]
            }
            puts "$stage: $name fed from [$net getName] ([format %.3f $out] ns, [format %.0f [expr {double($distance) / $dbu}]] um away) through [llength $chain] chain buffers: registers at [format %.3f $arrival] ns"
            if {abs($arrival - $mean) <= 0.25} {
                set accepted [$net getName]
                break
            }
            [$buffer findITerm A] disconnect
            eco_remove_chain $chain
            set chain {}
        }
        if {$accepted eq ""} {
            # No feed served: the registers go back to their leaves.
            foreach inst $members old $old_nets {
                set iterm [$inst findITerm CLK]
                $iterm disconnect
                $iterm connect $old
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf_net
            estimate_parasitics -placement
            puts "$stage: no feed brought $names within 0.25 ns of the mean, left"
            continue
        }
        puts "$stage: $names move to $name, fed from $accepted through [llength $chain] chain buffers"
    }
}

proc eco_group_arrival {members} {
    set arrival 0.0
    foreach inst $members {
        set arrival [expr {$arrival + [eco_clock_arrival $inst]}]
    }
    return [expr {$arrival / [llength $members]}]
}

# A chain of sg13g2_buf_2 from the feed net to the leaf buffer's input,
# placed beside the leaf; returns the chain's cells.
proc eco_clock_chain {name feed leaf steps x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set cells {}
    set net $feed
    for {set i 0} {$i < $steps} {incr i} {
        set cell [odb::dbInst_create $block $master ${name}_delay_$i]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set out [odb::dbNet_create $block ${name}_delay_${i}_net]
        $out setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $out
        lappend cells $cell
        set net $out
    }
    [$leaf findITerm A] connect $net
    return $cells
}

proc eco_remove_chain {cells} {
    foreach cell $cells {
        set out [[$cell findITerm X] getNet]
        [$cell findITerm A] disconnect
        [$cell findITerm X] disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $out
    }
}
