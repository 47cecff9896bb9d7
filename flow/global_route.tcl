source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
source flow/stage_reports.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

source flow/corners.tcl
read_db $flow_dir/cts_repair.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/clock_offset.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -instances [get_cells $raw_read_mux_cells] -left $raw_read_mux_padding -right $raw_read_mux_padding
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SIDE STRIPS
# The die margin beside the macro columns is closed to the layers that the macros block. Left open, the router led
# the buses between the bands through these 10 um strips and overflowed them, where the floorplan plans the corridor
set die [$block getDieArea]
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set low [expr {[$box yMin] - int($macro_halo * $dbu)}]
    set high [expr {[$box yMax] + int($macro_halo * $dbu)}]
    if {[$box xMin] - [$die xMin] <= 2 * int($core_margin_x * $dbu)} {
        set strip [list [$die xMin] $low [$box xMin] $high]
    } elseif {[$die xMax] - [$box xMax] <= 2 * int($core_margin_x * $dbu)} {
        set strip [list [$box xMax] $low [$die xMax] $high]
    } else {
        continue
    }
    foreach layer $side_strip_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip
    }
}

# SPARE KEEP-OUT
source flow/spare_keepout.tcl
spare_keepout_add $block

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/route_global.congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/route_global.setup_before_repair.rpt

# CLOCK BALANCE ON THE ROUTES
# The tree was balanced on placement estimates, which the routes of its long upper nets overturn. Its delay cells
# go, and it is sized and balanced anew on the global routes, its hold released meanwhile and set again on the whole
# tree after
source flow/trees.tcl
set clock_net [[$block findBTerm clk] getNet]
set stale_cells {}
foreach inst [$block getInsts] {
    if {[string match clk_balance_* [$inst getName]]} {
        lappend stale_cells [$inst getName]
        $inst setDoNotTouch 0
        [clock_output $inst] setDoNotTouch 0
    }
}
if {[llength $stale_cells]} {
    global_route -start_incremental
    remove_buffers {*}$stale_cells
    global_route -end_incremental
}
set held [release_held $block]
set resized [size_clock_tree $clock_net $clock_leaf_sizes $clock_branch_sizes $clock_upper_sizes \
    $clock_sizing_tolerance $clock_sizing_rounds global_routing]
set added [balance_clock_tree $clock_net $clock_balance_cells $clock_balance_tolerance $clock_balance_rounds global_routing \
    $clock_padding_tolerance $clock_padding_height]
hold_again $block $held
detailed_placement
estimate_parasitics -global_routing
lassign [register_clock_spread clk slow] early late count
puts [format "CLOCK clk: %d cells resized and %d balance cells added on the routes, registers from %.3f to %.3f ns at the slow corner" \
    $resized $added $early $late]

# REPAIR AT GLOBAL ROUTE
# The routes are made anew after the repair, since an incremental update of so many nets left more overflow. The
# new routes move some slacks again, and small repairs mend those incrementally, with the antennas, in rounds.
# Slew and load keep a margin here, since the detailed routes of the long read-data nets came out longer and their
# drivers then missed the limits with no room left to buffer them. Hold waits for the extracted wires, once the tree
# is trimmed on them
repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
tap_margin 1
repair_timing -setup -setup_margin $route_setup_margin
tap_margin 0
detailed_placement
global_route -allow_congestion -verbose -congestion_report_file $reports/route_global.congestion.rpt
estimate_parasitics -global_routing

set antenna_before [check_antennas]
set round 0
while {$round == 0 || ($round < $route_repair_rounds && [report_worst_slack_at max slow] < 0)} {
    incr round
    global_route -start_incremental
    tap_margin 1
    repair_timing -setup -setup_margin $route_setup_margin
    tap_margin 0
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
check_placement

set antenna_after [check_antennas -report_file $reports/route_global.antenna.rpt]

# OVERFLOW
# The congestion report lists each gcell edge over its capacity with the tracks that it lacks
set overflow 0
set channel [open $reports/route_global.congestion.rpt]
foreach count [regexp -all -inline {congestion:[0-9]+} [read $channel]] {
    incr overflow [string range $count 11 end]
}
close $channel

write_stage_reports route_global "global routes" "overflow $overflow tracks, antenna violations $antenna_before before repair, $antenna_after after"
write_def $flow_dir/route_global.def

# Detailed routing starts only from a route with setup nearly met and next to no overflow. What is left lies within
# the share of the lower layers that the adjustments keep back for the detailed router
set setup [report_worst_slack_at max slow]
if {$overflow > $route_gate_overflow || $setup < $route_gate_setup} {
    error "global route not ready for detailed routing: overflow $overflow, setup $setup ns"
}

write_db $flow_dir/route_global.odb
