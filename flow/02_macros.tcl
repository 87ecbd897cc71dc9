# Codeword buffer canyon on the south edge, bitmaps on the north edge
source flow/setup.tcl
open_stage 01_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Offsets from the core origin are rounded to the site and row pitches.
proc snap_x {x} {
    return [expr {$::core_lx + round(($x - $::core_lx) / 0.48) * 0.48}]
}
proc snap_y {y} {
    return [expr {$::core_ly + round(($y - $::core_ly) / 3.78) * 3.78}]
}

set slices [macros_of $buffer_macro]
set bitmaps [macros_of $bitmap_macro]
if {[llength $slices] != 9 || [llength $bitmaps] != 2} {
    error "expected 9 buffer slices and 2 bitmaps, found [llength $slices] and [llength $bitmaps]"
}
lassign [master_size $buffer_macro] slice_width slice_height
lassign [master_size $bitmap_macro] bitmap_width bitmap_height

# Outer row. Slices 0 to 4 need their 20 um gaps plus 20 um at each end, else
# slice 4 moves to the north edge.
set outer_gap 20.0
set end_clearance 20.0
set outer_need [expr {5 * $slice_width + 4 * $outer_gap + 2 * $end_clearance}]
set fallback [expr {$core_width < $outer_need}]
if {$fallback} {
    set outer_slices [lrange $slices 0 3]
    set north_slices [lrange $slices 4 4]
    set inner_slices [lrange $slices 5 8]
    puts "macros: core width [format %.1f $core_width] um is below $outer_need um, slice 4 goes north"
} else {
    set outer_slices [lrange $slices 0 4]
    set north_slices {}
    set inner_slices [lrange $slices 5 8]
}

# The outer row is centred, and mirrored so that its pins face north into the canyon.
set count [llength $outer_slices]
set row_width [expr {$count * $slice_width + ($count - 1) * $outer_gap}]
set x [snap_x [expr {$core_lx + ($core_width - $row_width) / 2}]]
set outer_x0 $x
foreach name $outer_slices {
    place_macro -macro_name $name -location [list $x $core_ly] -orientation MX -exact
    set x [snap_x [expr {$x + $slice_width + $outer_gap}]]
}
set outer_x1 [expr {$x - $outer_gap}]
set outer_top [expr {$core_ly + $slice_height}]

# Inner row about 100 um above, mirrored like the outer row so that its pins
# face north into the core. With its pins facing south into the canyon (run3),
# the flops of both rows sat in the canyon, and about 1,700 of their routes to
# the core had to cross the inner row, which blocks Metal2 to Metal4: 32,530 of
# the estimate's 37,183 overflow lay over it. The canyon now serves the outer
# row alone, and the 80 um gaps let its routes reach the core.
set canyon 100.0
set inner_gap 80.0
set count [llength $inner_slices]
set row_width [expr {$count * $slice_width + ($count - 1) * $inner_gap}]
set inner_y [snap_y [expr {$outer_top + $canyon}]]
set x [snap_x [expr {$core_lx + ($core_width - $row_width) / 2}]]
set inner_gaps {}
foreach name $inner_slices {
    place_macro -macro_name $name -location [list $x $inner_y] -orientation MX -exact
    lappend inner_gaps [expr {$x + $slice_width}]
    set x [snap_x [expr {$x + $slice_width + $inner_gap}]]
}

# Bitmaps side by side from the north-east corner, pins facing south. In the
# fallback slice 4 follows them westwards.
set north_gap 20.0
set x [expr {$core_ux - $bitmap_width}]
foreach name [lreverse $bitmaps] {
    place_macro -macro_name $name -location [list $x [expr {$core_uy - $bitmap_height}]] -orientation R0 -exact
    set bitmap_x0 $x
    set x [expr {$x - $north_gap - $bitmap_width}]
}
foreach name $north_slices {
    set x [expr {$bitmap_x0 - $north_gap - $slice_width}]
    place_macro -macro_name $name -location [list $x [expr {$core_uy - $slice_height}]] -orientation R0 -exact
}

# Nothing useful fits in the 20 um gaps of the outer row.
foreach name [lrange $outer_slices 0 end-1] {
    set box [[$block findInst $name] getBBox]
    set gap_x0 [ord::dbu_to_microns [$box xMax]]
    create_blockage -region [list $gap_x0 $core_ly [expr {$gap_x0 + $outer_gap}] $outer_top]
}

# Keep the placer out of the inner-row gaps, so that routes into the canyon find
# free tracks at its mouths. Repair and legalisation may still use them.
foreach gap_x0 [lrange $inner_gaps 0 end-1] {
    create_blockage -soft -region [list $gap_x0 $inner_y [expr {$gap_x0 + $inner_gap}] [expr {$inner_y + $slice_height}]]
}

# The canyon is left open for the write, capture and correction flops of every
# slice. A partial blockage there kept the global placer out of it altogether,
# which pushed those flops above the inner row.

puts [format "macros: outer row %d slices, inner row %d, north %d, canyon %.1f um" \
    [llength $outer_slices] [llength $inner_slices] [expr {[llength $north_slices] + 2}] [expr {$inner_y - $outer_top}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

write_db $build/02_macros.odb
