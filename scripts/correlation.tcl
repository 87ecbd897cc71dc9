# Setup slack of the worst endpoints on estimated wires against the extraction
#
# FLOW_BUILD is the run folder (read only), FLOW_THREADS the threads of both
# sessions together, CORR_BUILD the folder for the reports.
# CORR_ESTIMATE is the stage database of the estimated side and CORR_WIRES its
# wire model (placement or global_route). CORR_ROUTED is the routed stage
# (12_drt unless set), read with FLOW_BUILD/eco/CORR_ROUTED_slow.spef, or with
# CORR_SPEF if set. CORR_COUNT is the number of endpoints (100 unless set).
set script [info script]
set ::clock_tree_built 1
source flow/setup.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "correlation: $name is not set"
    }
    return $default
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "correlation: $path does not exist"
    }
}

set out_dir [env_or CORR_BUILD ""]
set estimate [env_or CORR_ESTIMATE ""]
set wires [env_or CORR_WIRES ""]
set routed [env_or CORR_ROUTED 12_drt]
set spef [env_or CORR_SPEF $build/eco/${routed}_slow.spef]
set count [env_or CORR_COUNT 100]
if {$wires ni {placement global_route}} {
    error "correlation: CORR_WIRES is $wires, not placement or global_route"
}
need_file $build/$estimate.odb
need_file $build/$routed.odb
need_file $spef
file mkdir $out_dir

set estimate_label ${estimate}_$wires
set routed_label ${routed}_extracted
set estimate_table $out_dir/$estimate_label.endpoints
set routed_table $out_dir/$routed_label.endpoints

# Every constrained setup endpoint at the slow corner, worst first, one line
# each: endpoint, slack, data arrival, required time, startpoint, its arrival,
# wire delay and stage count of the worst path. The last line gives the count
# so that a reader can tell a complete table from a cut one.
proc path_ends {} {
    return [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
        -group_path_count 1000000 -endpoint_path_count 1]
}

proc path_figures {path_end} {
    set points [get_property $path_end points]
    set wire 0.0
    set stages 0
    set previous ""
    set previous_arrival 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "input"
            && [get_property $previous direction] eq "output"} {
            set wire [expr {$wire + $arrival - $previous_arrival}]
            incr stages
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set first [lindex $points 0]
    set last [lindex $points end]
    return [list [get_full_name [get_property $first pin]] [get_property $first arrival] \
        [get_property $last arrival] $wire $stages]
}

proc write_endpoints {ends file} {
    set channel [open $file.part w]
    puts $channel "# endpoint slack arrival required startpoint start_arrival wire_delay stages"
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        lassign [path_figures $path_end] start start_arrival arrival wire stages
        puts $channel [format "%s %.4f %.4f %.4f %s %.4f %.4f %d" \
            [get_full_name [get_property $path_end endpoint]] $slack $arrival \
            [expr {$arrival + $slack}] $start $start_arrival $wire $stages]
    }
    puts $channel "# end [llength $ends]"
    close $channel
    file rename -force $file.part $file
}

proc read_endpoints {file} {
    need_file $file
    set table [dict create]
    set order {}
    set complete -1
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^# end (\d+)$} $line -> complete]} {
            continue
        }
        if {[string match "#*" $line]} {
            continue
        }
        set fields [split $line " "]
        if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 1]]} {
            close $channel
            error "correlation: $file has an unparsed line: $line"
        }
        dict set table [lindex $fields 0] [lrange $fields 1 end]
        lappend order [lindex $fields 0]
    }
    close $channel
    if {$complete < 0 || $complete != [llength $order]} {
        error "correlation: $file is incomplete ([llength $order] endpoints, trailer $complete)"
    }
    if {[llength $order] == 0} {
        error "correlation: $file holds no path"
    }
    return [list $table $order]
}

# Estimated side, in a session of its own

if {[info exists ::env(CORR_SIDE)] && $::env(CORR_SIDE) eq "estimate"} {
    open_stage $estimate
    if {$wires eq "global_route"} {
        if {![grt::have_routes]} {
            error "correlation: $estimate.odb holds no global route"
        }
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    puts "correlation: $estimate_label"
    report_worst_slack -max -digits 3
    set ends [path_ends]
    if {[llength $ends] == 0} {
        error "correlation: no setup path on $estimate_label"
    }
    write_endpoints $ends $estimate_table
    exit 0
}

# One session holds one database, so the estimated side runs beside this one
# with half the threads. Its exit code lands in a file because the shell
# stays a zombie of this session and cannot be waited on.
set threads $::env(FLOW_THREADS)
set estimate_threads [expr {max(1, $threads / 2)}]
set_thread_count [expr {max(1, $threads - $estimate_threads)}]
set estimate_log $out_dir/$estimate_label.log
set estimate_code $out_dir/$estimate_label.code
file delete -force $estimate_table $estimate_code
set ::env(CORR_SIDE) estimate
set ::env(FLOW_THREADS) $estimate_threads
set command [list openroad -exit -no_init -threads $estimate_threads $script]
exec sh -c "[join $command] > $estimate_log 2>&1; echo \$? > $estimate_code" &
unset ::env(CORR_SIDE)
set ::env(FLOW_THREADS) $threads

# Extracted side
open_stage $routed
read_spef -corner slow $spef
puts "correlation: $routed_label"
report_worst_slack -max -digits 3
set ends [path_ends]
if {[llength $ends] == 0} {
    error "correlation: no setup path on $routed_label"
}
write_endpoints $ends $routed_table

# Nets driven along the worst extracted paths, with each stage's wire delay
set nets_file $out_dir/${routed_label}_nets.txt
set channel [open $nets_file w]
puts $channel "# rank endpoint_slack net wire_delay driver"
set rank 0
foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
    incr rank
    set slack [get_property $path_end slack]
    set previous ""
    set previous_arrival 0.0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "input"
            && [get_property $previous direction] eq "output"} {
            set db_net [sta::sta_to_db_net [get_nets -of_objects $previous]]
            puts $channel [format "%d %.4f %s %.4f %s" $rank $slack [$db_net getName] \
                [expr {$arrival - $previous_arrival}] [get_full_name $previous]]
        }
        set previous $pin
        set previous_arrival $arrival
    }
}
close $channel

# Wait for the estimated side
set waited 0
while {![file exists $estimate_code] || [file size $estimate_code] == 0} {
    if {$waited > 3600} {
        error "correlation: the estimated side did not finish within an hour ($estimate_log)"
    }
    after 5000
    incr waited 5
}
set channel [open $estimate_code]
set code [string trim [read $channel]]
close $channel
if {$code ne "0"} {
    error "correlation: the estimated side stopped with code $code ($estimate_log)"
}

# Comparison
lassign [read_endpoints $estimate_table] estimated estimated_order
lassign [read_endpoints $routed_table] extracted extracted_order

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

proc pearson {xs ys} {
    set mean_x [mean $xs]
    set mean_y [mean $ys]
    set sxy 0.0
    set sxx 0.0
    set syy 0.0
    foreach x $xs y $ys {
        set sxy [expr {$sxy + ($x - $mean_x) * ($y - $mean_y)}]
        set sxx [expr {$sxx + ($x - $mean_x) ** 2}]
        set syy [expr {$syy + ($y - $mean_y) ** 2}]
    }
    if {$sxx == 0.0 || $syy == 0.0} {
        return nan
    }
    return [expr {$sxy / sqrt($sxx * $syy)}]
}

# Compares the first count endpoints of one side's order with the same
# endpoints on the other side. Differences are extracted minus estimated, so
# a negative one is slack lost to the routed wires.
proc compare {report title order count estimated extracted} {
    puts $report "$title"
    puts $report ""
    puts $report [format "%4s %-60s %9s %9s %8s %8s %8s %8s %8s %8s" rank endpoint estimated extracted \
        difference launch arrival required wire_est wire_ext]
    set rank 0
    set missing 0
    set slack_estimated {}
    set slack_extracted {}
    set differences {}
    set arrival_differences {}
    set required_differences {}
    set wire_differences {}
    set launch_differences {}
    foreach endpoint [lrange $order 0 [expr {$count - 1}]] {
        incr rank
        if {![dict exists $estimated $endpoint] || ![dict exists $extracted $endpoint]} {
            puts $report [format "%4d %-60s %s" $rank $endpoint "not on both sides"]
            incr missing
            continue
        }
        lassign [dict get $estimated $endpoint] slack_a arrival_a required_a - launch_a wire_a
        lassign [dict get $extracted $endpoint] slack_b arrival_b required_b - launch_b wire_b
        set difference [expr {$slack_b - $slack_a}]
        lappend slack_estimated $slack_a
        lappend slack_extracted $slack_b
        lappend differences $difference
        lappend arrival_differences [expr {$arrival_b - $arrival_a}]
        lappend required_differences [expr {$required_b - $required_a}]
        lappend wire_differences [expr {$wire_b - $wire_a}]
        lappend launch_differences [expr {$launch_b - $launch_a}]
        puts $report [format "%4d %-60s %9.3f %9.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $rank $endpoint \
            $slack_a $slack_b $difference [expr {$launch_b - $launch_a}] [expr {$arrival_b - $arrival_a}] \
            [expr {$required_b - $required_a}] $wire_a $wire_b]
    }
    if {[llength $differences] < 2} {
        error "correlation: fewer than two endpoints of \"$title\" are on both sides"
    }
    set worst [lindex [lsort -real $differences] 0]
    set summary [format "%d endpoints, %d not on both sides: slack difference mean %.3f ns, worst %.3f ns, correlation %.3f; on average the startpoint's arrival moves %+.3f ns, the data arrival %+.3f ns, the required time %+.3f ns and the path's wire delay %+.3f ns" \
        [llength $differences] $missing [mean $differences] $worst \
        [pearson $slack_estimated $slack_extracted] [mean $launch_differences] [mean $arrival_differences] \
        [mean $required_differences] [mean $wire_differences]]
    puts $report ""
    puts $report "summary: $summary"
    puts $report ""
    return $summary
}

set report_file $out_dir/correlation_${estimate_label}.txt
set report [open $report_file w]
puts $report "Setup at the slow corner in func, $estimate_label (estimated) against $routed_label ([file tail $spef])"
puts $report "Run folder $build. Differences are extracted minus estimated, in ns."
puts $report "Launch, arrival and required are the differences of the startpoint's arrival (clock latency and clock to output), the data arrival and the required time."
puts $report "Wire_est and wire_ext are the wire delay along each side's worst path to the endpoint (driver output to load input)."
puts $report ""
set by_extracted [compare $report "Worst $count endpoints of the extraction" \
    $extracted_order $count $estimated $extracted]
set by_estimate [compare $report "Worst $count endpoints of the estimate" \
    $estimated_order $count $estimated $extracted]
set shared 0
set estimated_worst [lrange $estimated_order 0 [expr {$count - 1}]]
foreach endpoint [lrange $extracted_order 0 [expr {$count - 1}]] {
    if {$endpoint in $estimated_worst} {
        incr shared
    }
}
set worst_estimated [lindex [dict get $estimated [lindex $estimated_order 0]] 0]
set worst_extracted [lindex [dict get $extracted [lindex $extracted_order 0]] 0]
set totals [format "worst slack %.3f ns estimated, %.3f ns extracted; %d of the worst %d endpoints are the same on both sides" \
    $worst_estimated $worst_extracted $shared $count]
puts $report "totals: $totals"
close $report

puts "correlation: $totals"
puts "correlation: by the extraction's worst: $by_extracted"
puts "correlation: by the estimate's worst: $by_estimate"
puts "correlation: report $report_file, nets $nets_file"
