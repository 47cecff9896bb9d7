source flow/settings.tcl
set database $::env(PATH_DB)
set parasitics $::env(PATH_SPEF)
set constraints $::env(PATH_SDC)
set table $::env(PATH_TABLE)
set report [file rootname $table].paths.txt
set listing [file rootname $table].endpoints.txt
file delete $table $report $listing
foreach path [list $database $parasitics $constraints] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

# DESIGN AND CONSTRAINTS
source flow/libraries.tcl
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
if {[llength [all_clocks]] == 0} {
    error "$constraints defines no clock"
}
set_propagated_clock [all_clocks]
read_spef $parasitics

source scripts/annotation.tcl
check_annotation $parasitics

# ENDPOINTS UNDER THE MARGIN
# One path for each endpoint in each path group, the worst kept where an endpoint is in two groups. A group that fills
# its count may hold more endpoints, so it fails the run
set margin 0.10
if {[info exists ::env(PATH_MARGIN)] && $::env(PATH_MARGIN) ne ""} {
    set margin $::env(PATH_MARGIN)
}
if {![string is double -strict $margin]} {
    error "the margin is not a slack in ns: $margin"
}
set group_limit 200000
set found [find_timing_paths -path_delay max -group_path_count $group_limit -endpoint_path_count 1 -slack_max $margin]
set group_sizes {}
foreach path_end $found {
    dict incr group_sizes [$path_end path_group_name]
}
dict for {group size} $group_sizes {
    if {$size >= $group_limit} {
        error "path group $group holds $size paths under the margin, at the search limit"
    }
}
set worst_end {}
foreach path_end $found {
    set slack [get_property $path_end slack]
    if {$slack >= $margin} {
        continue
    }
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $worst_end $endpoint] || $slack < [lindex [dict get $worst_end $endpoint] 0]} {
        dict set worst_end $endpoint [list $slack $path_end]
    }
}

set failing 0
dict for {endpoint entry} $worst_end {
    if {[lindex $entry 0] < 0} {
        incr failing
    }
}
set counted [sta::endpoint_violation_count max]
if {$failing != $counted} {
    error "the path search found $failing failing endpoints where the timer counts $counted"
}
if {[llength [find_timing_paths -path_delay max -group_path_count 1]] == 0} {
    error "$constraints times no path"
}

# PATH FIGURES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_point {pin} {
    if {[$pin is_top_level_port]} {
        set box [[sta::sta_to_db_port [$pin port]] getBBox]
    } else {
        set box [[sta::sta_to_db_pin $pin] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_macro {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    return [expr {[$master getName] in $::macro_masters}]
}

# Data path from the launching clock pin, or from the port, to the endpoint. The wire delay is the arrival step at each
# load pin, and the hop the distance from a driver to the load that the path takes, pin to pin
proc path_figures {path_end} {
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] pin]
    set start_arrival [get_property [lindex $points 0] arrival]
    set launch 0.0
    if {![$start is_top_level_port]} {
        set path_pins [[$path_end path] pins]
        set clock_pin [lindex $path_pins [expr {[lsearch -exact $path_pins $start] + 1}]]
        if {$clock_pin eq "" || ![get_property $clock_pin is_clock]} {
            error "no clock pin launches [get_full_name $start]"
        }
        # Every register and SRAM of the block launches on the rising clock edge
        set edge [expr {[[lindex $points 0] edge] eq "^" ? "rise" : "fall"}]
        set launch [expr {[get_property $start arrival_max_$edge] - [get_property $clock_pin arrival_max_rise]}]
    }

    set wire 0.0
    set levels 0
    set hop 0.0
    set previous_pin $start
    set previous_arrival $start_arrival
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[$pin is_load]} {
            set wire [expr {$wire + $arrival - $previous_arrival}]
            lassign [pin_point $previous_pin] x0 y0
            lassign [pin_point $pin] x1 y1
            set hop [expr {max($hop, (abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu)}]
        } else {
            incr levels
        }
        set previous_pin $pin
        set previous_arrival $arrival
    }
    set data [expr {$launch + $previous_arrival - $start_arrival}]
    set share [expr {$data > 0 ? $wire / $data : 0.0}]
    return [dict create start [get_full_name $start] levels $levels data $data share $share hop $hop]
}

# CLASSES
# First that matches. A path is wire-dominated when its nets take at least the share of the data path delay, or when
# one hop spans about a corridor between the macro columns
set wire_share_limit 0.40
set hop_limit 400.0
set class_order {sram_read sram_input port crossing wire logic}

proc path_class {path_end figures} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set launch_clock [get_property $path_end startpoint_clock]
    set capture_clock [get_property $path_end endpoint_clock]
    set launch_name [expr {$launch_clock eq "NULL" ? "" : [get_name $launch_clock]}]
    set capture_name [expr {$capture_clock eq "NULL" ? "" : [get_name $capture_clock]}]
    set end_name [get_full_name $end]
    if {[is_macro $start]} {
        return sram_read
    }
    if {[is_macro $end]} {
        return sram_input
    }
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
        return port
    }
    if {[$path_end is_path_delay] || ($launch_name ne "" && $capture_name ne "" && $launch_name ne $capture_name)} {
        return crossing
    }
    if {[dict get $figures share] >= $::wire_share_limit || [dict get $figures hop] >= $::hop_limit} {
        return wire
    }
    if {$launch_name ne "" && $launch_name eq $capture_name && [string first / [get_full_name [$end instance]]] > 0} {
        return logic
    }
    error "no class takes endpoint $end_name (launch clock '$launch_name', capture clock '$capture_name')"
}

# Logic paths are also counted by unit, the first level of the endpoint's name
set members {}
dict for {endpoint entry} $worst_end {
    lassign $entry slack path_end
    set figures [path_figures $path_end]
    set class [path_class $path_end $figures]
    set record [list $slack $endpoint $path_end $figures]
    dict lappend members $class $record
    if {$class eq "logic"} {
        dict lappend members "logic [lindex [split $endpoint /] 0]" $record
    }
}
dict for {row records} $members {
    dict set members $row [lsort -real -index 0 $records]
}

# TABLE
set unit_rows {}
dict for {row records} $members {
    if {[string match "logic *" $row]} {
        lappend unit_rows [list $row [lindex $records 0 0]]
    }
}
set rows [concat $class_order [lmap unit [lsort -real -index 1 $unit_rows] {lindex $unit 0}]]

set period [get_property [get_clocks clk] period]
set channel [open $table w]
puts $channel "Setup paths by class, generated by scripts/path_classes.tcl"
puts $channel "database     $database"
puts $channel "parasitics   $parasitics"
puts $channel "constraints  $constraints (clk [format %.3f $period] ns)"
puts $channel "margin       [format %+.2f $margin] ns"
set worst_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
puts $channel "timer        worst slack [format %.3f $worst_slack] ns, $counted failing endpoints"
puts $channel [format "wire class   net delay at least %.0f%% of the data path, or a hop of at least %.0f um" \
    [expr {$wire_share_limit * 100}] $hop_limit]
puts $channel "levels       cells on the data path after its startpoint"
puts $channel ""
puts $channel [format "%-22s %8s %9s %8s %9s" class failing "tns ns" "< [format %+.2f $margin]" "worst ns"]
set total_failing 0
set total_tight 0
set total_tns 0.0
foreach row $rows {
    set records [expr {[dict exists $members $row] ? [dict get $members $row] : {}}]
    set failing 0
    set tns 0.0
    foreach record $records {
        set slack [lindex $record 0]
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
    }
    set worst -
    if {[llength $records]} {
        set worst [format %.3f [lindex $records 0 0]]
    }
    puts $channel [format "%-22s %8d %9.3f %8d %9s" $row $failing $tns [llength $records] $worst]
    if {$row in $class_order} {
        incr total_failing $failing
        incr total_tight [llength $records]
        set total_tns [expr {$total_tns + $tns}]
    }
}
puts $channel [format "%-22s %8d %9.3f %8d" total $total_failing $total_tns $total_tight]

puts $channel ""
puts $channel "Worst path of each class"
puts $channel [format "%-22s %8s %6s %8s %5s %7s  %s" class slack levels "data ns" wire "hop um" "start -> end"]
foreach row $rows {
    if {![dict exists $members $row]} {
        continue
    }
    lassign [lindex [dict get $members $row] 0] slack endpoint path_end figures
    puts $channel [format "%-22s %8.3f %6d %8.3f %4.0f%% %7.0f  %s -> %s" $row $slack [dict get $figures levels] \
        [dict get $figures data] [expr {[dict get $figures share] * 100}] [dict get $figures hop] \
        [dict get $figures start] $endpoint]
}
close $channel

# ENDPOINTS
set channel [open $listing w]
puts $channel [format "%-22s %8s %6s %8s %5s %7s  %s" class slack levels "data ns" wire "hop um" "start -> end"]
foreach row $class_order {
    if {![dict exists $members $row]} {
        continue
    }
    foreach record [dict get $members $row] {
        lassign $record slack endpoint path_end figures
        puts $channel [format "%-22s %8.3f %6d %8.3f %4.0f%% %7.0f  %s -> %s" $row $slack [dict get $figures levels] \
            [dict get $figures data] [expr {[dict get $figures share] * 100}] [dict get $figures hop] \
            [dict get $figures start] $endpoint]
    }
}
close $channel

# FULL PATHS
# The worst path of each class, and the five worst of the logic class
set channel [open $report w]
foreach row $class_order {
    if {![dict exists $members $row]} {
        continue
    }
    set count [expr {$row eq "logic" ? 5 : 1}]
    foreach record [lrange [dict get $members $row] 0 [expr {$count - 1}]] {
        set path_end [lindex $record 2]
        with_output_to_variable text {
            report_checks -path_delay max -through [get_property $path_end startpoint] \
                -to [get_property $path_end endpoint] -format full -fields {input_pins fanout cap slew} -digits 3
        }
        puts $channel "CLASS $row\n$text"
    }
}
close $channel

puts [format "PATH CLASSES: %d endpoints fail and %d are under %+.2f ns at clk %.3f ns" $total_failing $total_tight \
    $margin $period]
puts "table $table, endpoints $listing, worst paths $report"
