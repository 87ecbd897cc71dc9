# Bad input for check-eco: one flop of revision B moved by one row
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + 3780}]
        puts "check-eco bad input: moved [$inst getName]"
        break
    }
}
