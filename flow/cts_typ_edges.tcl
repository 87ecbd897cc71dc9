# Clock pin edges of the built tree at the typical corner, in a session of its own
#
# The tree stage times the slow and fast corners. The sign-off judges clock
# pin slew at the typical corner, so the stage writes its database, and this
# session reads it with only the typical libraries and the nominal wire
# model, and lists every clock driver whose register or clock gate pins see
# a slower edge than TYP_EDGE_TARGET.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set target $::env(TYP_EDGE_TARGET)
set_thread_count $::env(FLOW_THREADS)

define_corners typ
read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $sram_dir/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -corner typ $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(TYP_EDGE_DB)
read_sdc flow/dsrx_func.sdc
set_propagated_clock [all_clocks]

# nominal wire model, as flow/wire_rc.tcl before its corner factors
set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
foreach {layer resistance capacitance} {
    Metal2 1.120e-03 1.631e-04
    Metal3 1.090e-03 1.815e-04
    Metal4 0.969e-03 1.447e-04
    Metal5 1.020e-03 1.894e-04
} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance 2.340e-03 -capacitance 1.758e-04
set_wire_rc -clock -resistance 2.209e-03 -capacitance 1.673e-04
foreach {via resistance} {Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3 TopVia1 0.4e-3 TopVia2 0.22e-3} {
    set_layer_rc -via $via -resistance $resistance
}
estimate_parasitics -placement

# Register and clock gate clock pins, by driver
set pins 0
set worst 0.0
set slow_drivers [dict create]
set all [open $::env(TYP_EDGE_OUT).pins w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cts_typ_edges: [$inst getName] has no clock pin net"
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "cts_typ_edges: clock net [[$iterm getNet] getName] has no driver"
    }
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    puts $all [format "%.4f %s %s" $slew [$inst getName] [[$driver getInst] getName]]
    incr pins
    if {$slew > $worst} {
        set worst $slew
    }
    if {$slew > $target} {
        set name [[$driver getInst] getName]
        if {![dict exists $slow_drivers $name] || [dict get $slow_drivers $name] < $slew} {
            dict set slow_drivers $name $slew
        }
    }
}
close $all
if {$pins == 0} {
    error "cts_typ_edges: no register clock pins found"
}

set out [open $::env(TYP_EDGE_OUT) w]
dict for {name slew} $slow_drivers {
    puts $out [format "%s %.4f" $name $slew]
}
close $out
puts [format "cts_typ_edges: %d clock pins, slowest %.3f ns at the typical corner, %d drivers over %.3f ns" \
    $pins $worst [dict size $slow_drivers] $target]
