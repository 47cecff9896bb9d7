source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

source flow/libraries.tcl
read_db $flow_dir/place_global.odb
source flow/timing.tcl
set_routing_layers -signal $signal_layers
set_placement_padding -instances [get_cells $raw_read_mux_cells] -left $raw_read_mux_padding -right $raw_read_mux_padding

# DETAILED PLACEMENT
detailed_placement
check_placement

write_db $flow_dir/place_detail.odb
write_def $flow_dir/place_detail.def
