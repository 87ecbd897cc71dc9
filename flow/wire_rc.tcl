# Wire resistance and capacitance of the estimates, by corner
#
# The kit's figures come from other designs and gave Metal5 0.086 fF/um,
# where this block's extraction reads 0.189, so repair after global routing
# saw long Metal5 nets at under half their load. These are fitted to run7's
# extraction of its routed database (nominal rules): per layer from two-pin
# nets over 100 um with nine tenths of their length on that layer, and for
# the placement estimate from all signal or clock nets. The slow and fast
# corners scale them as the extraction does (flow/extract.tcl).
# Units are kOhm/um and pF/um.
set nominal_rc {
    Metal2 1.120e-03 1.631e-04
    Metal3 1.090e-03 1.815e-04
    Metal4 0.969e-03 1.447e-04
    Metal5 1.020e-03 1.894e-04
}
foreach {corner factor} {slow 1.12 fast 0.88} {
    set_layer_rc -corner $corner -layer Metal1 -resistance [expr {8.54576e-03 * $factor}] -capacitance 1e-10
    foreach {layer resistance capacitance} $nominal_rc {
        set_layer_rc -corner $corner -layer $layer \
            -resistance [expr {$resistance * $factor}] -capacitance [expr {$capacitance * $factor}]
    }
    set_wire_rc -corner $corner -signal -resistance [expr {2.340e-03 * $factor}] -capacitance [expr {1.758e-04 * $factor}]
    set_wire_rc -corner $corner -clock -resistance [expr {2.209e-03 * $factor}] -capacitance [expr {1.673e-04 * $factor}]

    # vias as the kit gives them
    foreach {via resistance} {Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3 TopVia1 0.4e-3 TopVia2 0.22e-3} {
        set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $factor}]
    }
}
