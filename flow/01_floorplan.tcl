# Outline, rows, tracks and routing layers
source flow/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$buffer_macro.lef
read_lef $sram_dir/lef/$bitmap_macro.lef
read_verilog $::env(FLOW_NETLIST)
link_design dsrx
read_sdc flow/dsrx_func.sdc
source flow/wire_rc.tcl

# The outline was fixed at RTL freeze (run7's synthesis): the core holds the
# frozen netlist's cells and macros at 48% and is 1.6:1, and the margins of
# about 10 um are whole sites and rows for pin access. The plan derives it.
initialize_floorplan -site CoreSite \
    -die_area {0 0 2669.28 1678.32} \
    -core_area {10.08 11.34 2659.20 1666.98}

# utilization of this netlist in the fixed outline
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
set die [$block getDieArea]
puts [format "floorplan: core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts [format "floorplan: utilization %.2f%%, aspect %.3f" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]

# The kit's own tracks miss the cell grid, so every signal layer uses the cell pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals stay on Metal2 to Metal5 in routing, with Metal1 for pin access inside the cells.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

write_db $build/01_floorplan.odb
