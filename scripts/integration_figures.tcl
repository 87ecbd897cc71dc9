# Figures of the integration notes, from a final database and its extraction at one corner
set ::clock_tree_built 1
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(FIGURES_CORNER)
set database $::env(FIGURES_DB)
set spef_prefix $::env(FIGURES_SPEF)
set sdc_files [split $::env(FIGURES_SDC)]

# one corner to a session, as for the hand-off views
set corner_names [dict create \
    slow {slow_1p08V_125C slow_1p08V_125C slow} \
    typ {typ_1p20V_25C typ_1p20V_25C nominal} \
    fast {fast_1p32V_m40C fast_1p32V_m55C fast}]
lassign [dict get $corner_names $corner] cell_corner sram_corner spef_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$sram_corner.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_db $database
foreach sdc $sdc_files {
    read_sdc $sdc
}
read_spef ${spef_prefix}_$spef_corner.spef

set block [ord::get_db_block]
proc microns {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

# outline
if {$corner eq "slow"} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    puts "outline: die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] um"
    puts "outline: core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] um"

    # signal pins by edge and layer, with their span along the edge
    set edges [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] <= [$die xMin]} {
                    set edge west
                    set along [$box yMin]
                } elseif {[$box xMax] >= [$die xMax]} {
                    set edge east
                    set along [$box yMin]
                } elseif {[$box yMax] >= [$die yMax]} {
                    set edge north
                    set along [$box xMin]
                } else {
                    set edge south
                    set along [$box xMin]
                }
                set key "$edge [[$box getTechLayer] getName]"
                dict lappend edges $key [list $along [regsub {\[.*} [$bterm getName] {}]]
            }
        }
    }
    dict for {key pins} $edges {
        set positions [lsort -integer [lmap pin $pins {lindex $pin 0}]]
        set spacing 1e12
        for {set i 1} {$i < [llength $positions]} {incr i} {
            set spacing [expr {min($spacing, [lindex $positions $i] - [lindex $positions [expr {$i - 1}]])}]
        }
        set counts [dict create]
        foreach pin $pins {
            dict incr counts [lindex $pin 1]
        }
        puts "pins: $key [llength $pins] from [microns [lindex $positions 0]] to [microns [lindex $positions end]] um,\
            closest [microns $spacing] um: [lsort [dict keys $counts]]"
        foreach name [lsort [dict keys $counts]] {
            set along {}
            foreach pin $pins {
                if {[lindex $pin 1] eq $name} {
                    lappend along [lindex $pin 0]
                }
            }
            set along [lsort -integer $along]
            puts "pins:   $name [dict get $counts $name] at [microns [lindex $along 0]] to [microns [lindex $along end]] um"
        }
    }

    # supply pins
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$box getTechLayer] getName]]
            }
        }
        set boxes [lsort -integer -index 0 $boxes]
        lassign [lindex $boxes 0] x0 x1 y0 y1 layer
        lassign [lindex $boxes 1] next_x0
        lassign [lindex $boxes end] last_x0 last_x1
        puts "supply: [$bterm getName] [llength $boxes] straps on $layer, [microns [expr {$x1 - $x0}]] um wide,\
            pitch [microns [expr {$next_x0 - $x0}]] um, first at x [microns $x0], last at x [microns $last_x0],\
            y [microns [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]] to [microns [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]] um"
    }

    # tied macro pins
    set ties [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![string match *BIST* $name] && ![string match *_DLY $name]} {
                continue
            }
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            set source [expr {$driver eq "NULL" ? "undriven" : [[[$driver getInst] getMaster] getName]}]
            dict incr ties "[regsub {\[.*} $name {}] $source"
        }
    }
    dict for {key count} $ties {
        puts "macro tie: $key $count"
    }
}

# Clock insertion delay at the register and SRAM clock pins, from the clock
# port. The derate is taken off, since the chip applies its own.
unset_timing_derate
foreach clock {clk_core clk_ref} {
    foreach kind {register sram} {
        set values {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match sg13g2_slgcp* $cell]} {
                continue
            }
            if {[string match RM_IHPSG13_* $cell] != ($kind eq "sram")} {
                continue
            }
            lappend values [get_property $pin arrival_max_rise]
        }
        if {![llength $values]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "clock: %s %s %s %d pins, %.3f to %.3f ns, mean %.3f ns" $corner $clock $kind \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    }
}

# the clock ports' nets, with the SDC's driving cell
foreach port {clk_core clk_ref} {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    puts [format "port: %s %s slew at the port %.3f ns" $corner $port [get_property [get_ports $port] slew_max]]
    foreach load $loads {
        puts [format "port: %s %s slew at %s %.3f ns, arrival %.3f ns" $corner $port $load \
            [get_property [get_pins $load] slew_max] [get_property [get_pins $load] arrival_max_rise]]
    }
    report_net -digits 4 [$net getName]
}
