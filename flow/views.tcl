source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
source flow/stage_reports.tcl
set flow_dir $::env(FLOW_DIR)
set views $flow_dir/views
set view $::env(VIEW)
file mkdir $views

# One corner a session, so that no view takes another corner's delays. The abstract and the constraints of each mode
# are written at the slow corner
if {[dict exists $corner_libraries $view]} {
    lassign [dict get $corner_libraries $view] cell_corner sram_corner
    read_liberty $stdcell_dir/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $macro_masters {
        read_liberty $sram_dir/lib/${master}_$sram_corner.lib
    }
} else {
    source flow/libraries.tcl
}
read_db $flow_dir/final/saltation.odb
set ::clock_tree_built 1

# An SDC with the project's constraint files that it sources written in place, for a model SDC of its own
proc sdc_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    while {[regexp -line {^source (constraints/\S+\.sdc)$} $text line inner]} {
        set text [string map [list $line [sdc_text $inner]] $text]
    }
    return $text
}

switch $view {
    abstract {
        # ABSTRACT AND NETLIST
        write_abstract_lef -bloat_occupied_layers $views/saltation.lef
        write_verilog -remove_cells $fill_cells $views/saltation.v
        write_verilog -include_pwr_gnd $views/saltation_powered.v
    }
    func -
    shift {
        # CONSTRAINTS OF THE MODE
        # The port budgets count from the mean clock arrival, so they are resolved on the slow corner's parasitics
        read_spef $views/saltation_slow.spef
        read_sdc [dict get $mode_sdc $view]
        set_propagated_clock [all_clocks]
        write_sdc $views/saltation_$view.sdc
    }
    slow -
    typical -
    fast {
        # TIMING MODEL AND PARASITICS
        # The functional constraints without the input drivers, which a timing model would count into every arc from
        # a port
        file mkdir $flow_dir/models
        set model_sdc $flow_dir/models/func_$view.sdc
        set text [sdc_text [dict get $mode_sdc func]]
        regsub -all -line {^set_driving_cell .*$} $text "" text
        set channel [open $model_sdc w]
        puts -nonewline $channel $text
        close $channel

        read_extracted_parasitics views_$view $view
        read_sdc $model_sdc
        set_propagated_clock [all_clocks]
        file rename -force $flow_dir/parasitics/views_$view.$view.spef $views/saltation_$view.spef
        file delete $flow_dir/parasitics/views_$view.nominal.spef
        write_timing_model -library_name saltation_$view -cell_name saltation $views/saltation_$view.lib
    }
    default {
        error "no view $view"
    }
}
