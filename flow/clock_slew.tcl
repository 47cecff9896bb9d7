# CLOCK SINK SLEW
# Sign-off holds every clock sink to 150 ps at the typical corner, and the tree's leaves are sized on placement
# estimates. A leaf whose sinks read more than clock_sink_slew at the slow corner on the extracted wires takes the next
# size of its buffer, and the changed nets are routed again. D6 had one such leaf, a buf_2 reaching 310 um to seven
# sinks at 0.248 ns here and 150.3 ps at sign-off's typical corner
proc slow_clock_leaves {} {
    set leaves {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
        if {[get_property $pin slew_max] <= $::clock_sink_slew} {
            continue
        }
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        if {[regexp {^sg13g2_buf_} [get_property $cell ref_name]] && [get_full_name $cell] ni $leaves} {
            lappend leaves [get_full_name $cell]
        }
    }
    return $leaves
}

read_extracted_parasitics clock_slew
set slew_resized {}
set slew_leaves [slow_clock_leaves]
if {[llength $slew_leaves] > 0} {
    global_route -start_incremental
    foreach name $slew_leaves {
        set master [get_property [get_cells $name] ref_name]
        regexp {^sg13g2_buf_(\d+)$} $master -> size
        set stronger ""
        foreach candidate {2 4 8 16} {
            if {$candidate > $size} {
                set stronger sg13g2_buf_$candidate
                break
            }
        }
        if {$stronger eq ""} {
            continue
        }
        # The tree's cells are held against repairs, so the hold is lifted for the swap alone
        set inst [[ord::get_db_block] findInst $name]
        $inst setDoNotTouch 0
        replace_cell [get_cells $name] $stronger
        $inst setDoNotTouch 1
        lappend slew_resized "$name $master to $stronger"
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/clock_slew.drc.rpt -bottom_routing_layer $bottom_routing_layer \
        -top_routing_layer $top_routing_layer -verbose 1
    set violations [check_antennas -report_file $reports/antenna.after.rpt]
    set drc [count_drc $reports/clock_slew.drc.rpt]
    read_extracted_parasitics clock_slew
}
puts "CLOCK SLEW [llength $slew_resized] leaves resized[expr {[llength $slew_resized] ? ": [join $slew_resized {, }]" : ""}];\
 [llength [slow_clock_leaves]] left over [format %.2f $clock_sink_slew] ns"
