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
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    buffer_ports -inputs -outputs

    # With the registers at the pins, a plain port buffer left the outputs and the link inputs short of hold at the
    # fast corner, and hold repair put a second cell behind it. Their port buffer is a delay cell. The scan ports keep
    # plain buffers, which the chains' order follows, and the AHB inputs, which fan out to the decode
    set delay_ports 0
    foreach inst [$block getInsts] {
        if {![regexp {^(input|output)\d+$} [$inst getName] -> kind]} {
            continue
        }
        set port_net [[$inst findITerm [expr {$kind eq "input" ? "A" : "X"}]] getNet]
        set port [lindex [$port_net getBTerms] 0]
        if {[regexp {^(scan_|test_mode)} [$port getName]]} {
            continue
        }
        if {$kind eq "input" && ![llength [lmap pattern $delay_input_ports { expr {[string match $pattern [$port getName]] ? 1 : [continue]} }]]} {
            continue
        }
        if {$kind eq "input"} {
            set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] > 2} {
                continue
            }
        }
        replace_cell [$inst getName] [expr {$kind eq "input" ? $port_input_cell : $port_output_cell}]
        incr delay_ports
    }
    puts "PLACEMENT $delay_ports port buffers made delay cells"
    estimate_parasitics -placement
    repair_design
    set stage place_global
}

write_db $flow_dir/$stage.odb
write_def $flow_dir/$stage.def
