# B stepping against its start database: instances touched, hold buffer area,
# macros and flops in place
#
# ECO_START_DB is revision A's final database, ECO_FINAL_DB revision B's.
# ECO_EDIT, if set, is a Tcl file applied to revision B's database in memory
# before the comparison (a bad input for the check itself).
foreach variable {ECO_START_DB ECO_FINAL_DB} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "check-eco: FAIL, $variable is not set or names no file"
        exit 1
    }
}
set touched_limit_pct 4.0
set hold_limit_pct 8.0

proc load_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        puts "check-eco: FAIL, $path holds no design"
        exit 1
    }
    return [$chip getBlock]
}

proc is_fill {master} {
    return [string match sg13g2_fill_* [$master getName]]
}

# name -> master, location, orientation, kind
proc cell_table {block} {
    set table [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_fill $master]} {
            continue
        }
        set kind cell
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master isSequential]} {
            set kind flop
        }
        dict set table [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] $kind]
    }
    return $table
}

set start_block [load_block $::env(ECO_START_DB)]
set eco_block [load_block $::env(ECO_FINAL_DB)]
if {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) ne ""} {
    set block $eco_block
    source $::env(ECO_EDIT)
}
set start [cell_table $start_block]
set eco [cell_table $eco_block]

set added {}
set removed {}
set changed {}
set held_moved {}
dict for {name record} $start {
    if {![dict exists $eco $name]} {
        lappend removed $name
        if {[lindex $record 4] ne "cell"} {
            lappend held_moved $name
        }
        continue
    }
    set now [dict get $eco $name]
    if {[lrange $now 0 3] ne [lrange $record 0 3]} {
        lappend changed $name
        if {[lindex $record 4] ne "cell"} {
            lappend held_moved $name
        }
    }
}
dict for {name record} $eco {
    if {![dict exists $start $name]} {
        lappend added $name
    }
}

# Hold buffers are the resizer's hold* cells and the scan_hold* isolation
# buffers, those of revision A included; the ECO's own are counted apart.
set dbu [$eco_block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set eco_hold_area 0.0
set eco_hold_count 0
foreach inst [$eco_block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master] || [$master isBlock]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp {^(hold|scan_hold_)[0-9]} [lindex [split $name /] end]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        if {![dict exists $start $name]} {
            set eco_hold_area [expr {$eco_hold_area + $area}]
            incr eco_hold_count
        }
    }
}

set held 0
dict for {name record} $start {
    if {[lindex $record 4] ne "cell"} {
        incr held
    }
}
if {$held == 0} {
    puts "check-eco: FAIL, the start database shows no macro or flop"
    exit 1
}

set cells [dict size $start]
set touched [expr {[llength $added] + [llength $removed] + [llength $changed]}]
set touched_pct [expr {100.0 * $touched / $cells}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]

puts [format "check-eco: start %d cells (fill left out), B %d" $cells [dict size $eco]]
puts [format "check-eco: added %d, removed %d, resized or moved %d: %d touched, %.2f%% (limit %.1f%%)" \
    [llength $added] [llength $removed] [llength $changed] $touched $touched_pct $touched_limit_pct]
puts [format "check-eco: hold buffers %d, %.1f um2, %.3f%% of %.0f um2 standard-cell area (limit %.1f%%); %d of them, %.1f um2, added by the ECO" \
    $hold_count $hold_area $hold_pct $cell_area $hold_limit_pct $eco_hold_count $eco_hold_area]
puts "check-eco: macros and flops moved, resized or removed: [llength $held_moved] of $held"

set failed {}
if {$touched_pct > $touched_limit_pct} {
    lappend failed "touched instances"
}
if {$hold_pct >= $hold_limit_pct} {
    lappend failed "hold buffer area"
}
if {[llength $held_moved] > 0} {
    puts "check-eco: [lrange $held_moved 0 9]"
    lappend failed "macros and flops"
}
if {[llength $failed] > 0} {
    puts "check-eco: FAIL, [join $failed {, }]"
    exit 1
}
puts "check-eco: PASS"
