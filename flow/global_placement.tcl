source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set pass $::env(PLACE_PASS)

source flow/libraries.tcl
read_db $flow_dir/[dict get {initial floorplan timing scan} $pass].odb
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -instances [get_cells $raw_read_mux_cells] -left $raw_read_mux_padding -right $raw_read_mux_padding

# GLOBAL PLACEMENT
# The first pass only gives the scan stitch its locations. The second is timing driven and buffers the high fanout nets, scan_en among them
if {$pass eq "initial"} {
    global_placement -density $placement_density
    set stage place_initial
} else {
    source flow/trees.tcl
    lassign [split_tie_nets [ord::get_db_block] $tie_fanout] split added
    global_connect
    puts "PLACEMENT $split tie nets split, $added tie cells added"
    global_placement -timing_driven -density $placement_density

    # Every port gets a buffer of its own, as the port check asks. The AHB decode reads the bus
    # in its address phase, so those inputs would otherwise drive gates directly
    buffer_ports -inputs -outputs
    estimate_parasitics -placement
    repair_design
    set stage place_global
}

write_db $flow_dir/$stage.odb
write_def $flow_dir/$stage.def
