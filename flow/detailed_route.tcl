source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
source flow/stage_reports.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

source flow/corners.tcl
read_db $flow_dir/surplus_buffers.odb
set ::clock_tree_built 1
source flow/timing.tcl
source flow/clock_offset.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
set drc_report $reports/route_detail.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
read_extracted_parasitics route_detail

# CLOCK TRIM
# The upper branches of the tree are balanced once more on the extracted wires: a long upper net came out 0.13 ns
# faster than its global-route estimate and took a third of the domains early with it (R28). Delay cells go only
# where a branch is early by more than the smallest of them, and the changed nets are routed again
source flow/trees.tcl
set block [ord::get_db_block]
set held [release_held $block]
global_route -start_incremental
set trimmed [balance_clock_tree [[$block findBTerm clk] getNet] $clock_balance_cells $clock_balance_tolerance 1 extracted \
    $clock_padding_tolerance $clock_trim_height $clock_trim_height]
hold_again $block $held
detailed_placement
global_route -end_incremental
if {$trimmed > 0} {
    detailed_route -output_drc $reports/route_detail.trim.drc.rpt -bottom_routing_layer $bottom_routing_layer \
        -top_routing_layer $top_routing_layer -verbose 1
    read_extracted_parasitics route_detail
}
lassign [register_clock_spread clk slow] early late count
puts [format "CLOCK clk: %d delay cells added on the extracted wires, registers from %.3f to %.3f ns at the slow corner" \
    $trimmed $early $late]

# REPAIR ON EXTRACTED WIRES
# The detailed routes round the macros came out longer than their global estimate. Slew, setup and hold are repaired
# on the extracted wires, and the changed nets routed again, in rounds. The limits are repaired only where one is
# broken: run on every round, repair buffered again the nets that the surplus stage had left at seven or eight loads. Hold is repaired here alone, after the trim,
# since each move of the tree after a hold repair left more cells to add (R29)
proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -scenes slow}
    return [regexp -all {\(VIOLATED\)} $text]
}
set round 0
while {$round < $route_repair_rounds && ([report_worst_slack_at max slow] < 0 || [report_worst_slack_at min fast] < 0
        || [limit_violations] > 0)} {
    incr round
    global_route -start_incremental
    if {[limit_violations] > 0} {
        repair_design
    }
    repair_timing -setup -setup_margin 0
    repair_hold
    detailed_placement
    global_route -end_incremental
    set drc_report $reports/route_detail.round$round.drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_routing_layer \
        -top_routing_layer $top_routing_layer -verbose 1
    read_extracted_parasitics route_detail
    puts [format "ROUTE repair round %d: setup %.3f ns, hold %.3f ns, %d slew and load violations" $round \
        [report_worst_slack_at max slow] [report_worst_slack_at min fast] [limit_violations]]
}
source flow/limit_eco.tcl
if {$eco_round > 0} {
    set drc_report $reports/route_detail.eco$eco_round.drc.rpt
}
set drc [count_drc $drc_report]
set antennas [check_antennas -report_file $reports/route_detail.antenna.rpt]

# The database and DEF are written before the last extraction, which drops the router's patches
write_db $flow_dir/route_detail.odb
write_def $flow_dir/route_detail.def

read_extracted_parasitics route_detail
write_stage_reports route_detail "extracted" "$drc router violations, $antennas antenna violations, $round repair rounds, $eco_buffers ECO buffers"
