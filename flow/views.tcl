source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
source flow/stage_reports.tcl
set flow_dir $::env(FLOW_DIR)
set views $flow_dir/views
set view $::env(VIEW)
file mkdir $views

# VIEW CONSTRAINTS
# The functional constraints without the input drivers, which a timing model would count into every arc from a port
foreach name {func common} {
    set channel [open constraints/$name.sdc]
    set text [read $channel]
    close $channel
    regsub -all -line {^set_driving_cell .*$} $text "" text
    regsub -all {source constraints/common.sdc} $text "source $views/common.sdc" text
    set channel [open $views/$name.sdc w]
    puts -nonewline $channel $text
    close $channel
}

# One corner a session, so that no view takes another corner's delays
if {$view eq "design"} {
    source flow/libraries.tcl
} else {
    lassign [dict get $corner_libraries $view] cell_corner sram_corner
    read_liberty $stdcell_dir/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $macro_masters {
        read_liberty $sram_dir/lib/${master}_$sram_corner.lib
    }
}
read_db $flow_dir/final/saltation.odb
set ::clock_tree_built 1

if {$view eq "design"} {
    # ABSTRACT, NETLIST AND CONSTRAINTS
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    write_abstract_lef $views/saltation.lef
    write_verilog -remove_cells $fill_cells $views/saltation.v
    write_verilog -include_pwr_gnd $views/saltation_powered.v
    write_sdc $views/saltation.sdc
} else {
    # TIMING MODEL AND PARASITICS
    read_sdc $views/func.sdc
    set_propagated_clock [all_clocks]
    read_extracted_parasitics views_$view $view
    file copy -force $flow_dir/parasitics/views_$view.$view.spef $views/saltation_$view.spef
    write_timing_model -library_name saltation_$view -cell_name saltation $views/saltation_$view.lib
}
