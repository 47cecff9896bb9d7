source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
source flow/stage_reports.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

source flow/corners.tcl
read_db $flow_dir/route_detail.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -instances [get_cells $raw_read_mux_cells] -left $raw_read_mux_padding -right $raw_read_mux_padding

# ANTENNA REPAIR
# What the detailed router left gets diodes and is routed again, in rounds
set before [check_antennas -report_file $reports/antenna.before.rpt]
set violations $before
set drc [count_drc $reports/route_detail.drc.rpt]
set round 0
while {$violations > 0 && $round < $antenna_rounds} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    detailed_placement
    detailed_route -output_drc $reports/antenna.drc.rpt -bottom_routing_layer $bottom_routing_layer \
        -top_routing_layer $top_routing_layer -verbose 1
    set violations [check_antennas -report_file $reports/antenna.after.rpt]
    set drc [count_drc $reports/antenna.drc.rpt]
    incr round
}
source flow/clock_slew.tcl

write_db $flow_dir/antenna.odb
write_def $flow_dir/antenna.def

read_extracted_parasitics antenna
write_stage_reports antenna "extracted" "antenna violations $before before repair, $violations after $round rounds, $drc router violations"
