source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
source flow/stage_reports.tcl
set flow_dir $::env(FLOW_DIR)

source flow/corners.tcl
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
source flow/clock_offset.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -instances [get_cells $raw_read_mux_cells] -left $raw_read_mux_padding -right $raw_read_mux_padding

# REPAIR AFTER THE TREE
estimate_parasitics -placement
repair_design
tap_margin 1
repair_timing -setup -setup_margin $tree_setup_margin
tap_margin 0
detailed_placement
check_placement

estimate_parasitics -placement
foreach scene {slow fast} {
    lassign [sram_clock_offsets $scene] registers offsets
    set values [dict values $offsets]
    puts [format "CLOCK %s SRAM offset %.3f to %.3f ns, register mean %.3f ns" $scene \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $registers]
}

write_stage_reports cts_repair "placement estimate"
write_db $flow_dir/cts_repair.odb
write_def $flow_dir/cts_repair.def
