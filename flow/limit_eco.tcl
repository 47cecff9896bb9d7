# LIMIT ECO
# Repairs that plan buffers on estimated wires leave a pin or two over its slew or load limit once the detailed
# routes are extracted, and each round moves the straggler elsewhere. The last ones get a buffer by hand: a load pin
# over its slew limit gets one beside it, and a driver over its load or slew limit gets one after it, then only the
# changed nets are routed again. SRAM inputs are held to a slew aim under their limit, because sign-off's extraction
# read up to a fifth more slew there than this flow's
proc limit_violators {} {
    global eco_sram_slew_aim
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -scenes slow}
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            if {$pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[string match *BIST* $name] || [string match */A_CLK $name] || [string match */A_DLY $name]} {
            continue
        }
        if {[get_property $pin slew_max] > $eco_sram_slew_aim && $name ni $pins} {
            lappend pins $name
        }
    }
    return $pins
}

# Beside a macro's pin, just outside the halo on the pin's side; at any other cell's pin, there
proc load_location {pin_name} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set parts [split $pin_name /]
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    set iterm [$inst findITerm [lindex $parts end]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        return [list $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set macro [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        return [list $x [expr {[$macro yMax] / double($dbu) + $macro_halo + 4.0}]]
    }
    return [list $x [expr {[$macro yMin] / double($dbu) - $macro_halo - 4.0}]]
}

# A driver over its load limit is first given the next drive strength of its own cell, since a buffer beside a read
# register found no room in the packed rows at the bank and was legalized far away
proc eco_upsize {pin_name} {
    set block [ord::get_db_block]
    set inst [$block findInst [join [lrange [split $pin_name /] 0 end-1] /]]
    set master [[$inst getMaster] getName]
    if {![regsub {_1$} $master _2 stronger] || [[ord::get_db] findMaster $stronger] eq "NULL"} {
        return 0
    }
    replace_cell [get_cells [$inst getName]] $stronger
    $inst setPlacementStatus PLACED
    return 1
}

set eco_round 0
set eco_buffers 0
set eco_resized 0
while {$eco_round < 3 && [llength [set violators [limit_violators]]] > 0} {
    incr eco_round
    global_route -start_incremental
    puts "ECO round [expr {$eco_round}]: [join $violators {, }]"
    foreach name $violators {
        set pin [get_pins $name]
        if {[get_property $pin direction] eq "input"} {
            insert_buffer -buffer_cell $eco_buffer_cell -load_pins $pin -location [load_location $name] \
                -buffer_name eco_load -net_name eco_load_net
        } elseif {[eco_upsize $name]} {
            incr eco_resized
            continue
        } else {
            set net [get_nets -of_objects $pin]
            insert_buffer -buffer_cell $eco_buffer_cell -net $net -location [load_location $name] \
                -buffer_name eco_drive -net_name eco_drive_net
        }
        incr eco_buffers
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/route_detail.eco$eco_round.drc.rpt -bottom_routing_layer $bottom_routing_layer \
        -top_routing_layer $top_routing_layer -verbose 1
    read_extracted_parasitics route_detail
    puts [format "ECO round %d: %d buffers and %d resized cells so far, setup %.3f ns, hold %.3f ns, %d pins over their limits" $eco_round \
        $eco_buffers $eco_resized [report_worst_slack_at max slow] [report_worst_slack_at min fast] [llength [limit_violators]]]
}

