source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
source flow/stage_reports.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

source flow/corners.tcl
read_db $::env(REVC_START)
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# START STATE
# Every cell's master, place and orientation, to prove afterwards that the change is in the metal alone
proc plain {name} {
    return [string map {\\ {}} $name]
}
set start_cells {}
set instances {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    dict set instances [plain [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
    dict set nets [plain [$net getName]] $net
}

# CONNECTIONS
# Spares and held nets are dont-touch, which odb enforces on every connection, so the hold is lifted for each one
# and put back after it
source $::env(REVC_CONNECT)
foreach name $revc_new_nets {
    if {[dict exists $nets $name]} {
        error "new net $name is already in the database"
    }
    dict set nets $name [odb::dbNet_create $block $name]
}

proc find_net {name} {
    if {![dict exists $::nets $name]} {
        error "net $name is not in the database"
    }
    return [dict get $::nets $name]
}

proc with_touch_lifted {objects body} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $body
    foreach object $held {
        $object setDoNotTouch 1
    }
}

set changed {}
set spares_used {}
foreach item $revc_connections {
    lassign $item kind name pin net_name
    set net [find_net $net_name]
    if {$kind eq "port"} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            error "port $pin is not in the database"
        }
        set old [$bterm getNet]
        with_touch_lifted [list $old $net] {
            $bterm disconnect
            $bterm connect $net
        }
        lappend changed $old $net
        continue
    }
    if {![dict exists $instances $name]} {
        error "instance $name is not in the database"
    }
    set inst [dict get $instances $name]
    if {$kind eq "spare"} {
        if {![string match spare_* [$inst getName]]} {
            error "[$inst getName] is no spare"
        }
        dict set spares_used [$inst getName] 1
    } elseif {$kind ne "endpoint"} {
        error "connection kind $kind is not known"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    with_touch_lifted [list $inst $old $net] {
        if {$old ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    if {$old ne "NULL"} {
        lappend changed $old
    }
    lappend changed $net
}

# The gates that revision B sweeps stay in place with their outputs unloaded
foreach name $revc_swept {
    if {![dict exists $instances $name]} {
        error "swept gate $name is not in the database"
    }
}

# METAL ONLY
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "cell $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "cells moved, resized or removed: [lrange $moved 0 9]"
}

# WIRES
# Each net whose pins changed loses its wires, for the router to route it again; every other net keeps its own
set changed [lsort -unique $changed]
set channel [open $reports/changed_nets.txt w]
foreach net $changed {
    if {[$net getSigType] in {POWER GROUND}} {
        error "supply net [$net getName] among the changed nets"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $channel [$net getName]
}
close $channel
write_db $flow_dir/connect.odb
write_def $flow_dir/connect.def

# PATCH TIMING
# Placement estimates on every net: the changed nets have no wires yet, and the rest are judged alike
estimate_parasitics -placement
set patch_pins {}
foreach item $revc_connections {
    lassign $item kind name pin net_name
    if {$kind eq "endpoint"} {
        lappend patch_pins [sta::db_to_sta_pin [[dict get $instances $name] findITerm $pin]]
    }
}
foreach item $revc_registers {
    lassign $item register spare
    lappend patch_pins [sta::db_to_sta_pin [[$block findInst $spare] findITerm D]]
}
report_checks -path_delay max -scenes slow -to $patch_pins -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 3 > $reports/patch.setup.rpt
report_checks -path_delay min -scenes fast -to $patch_pins -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 3 > $reports/patch.hold.rpt

# Limits on the changed nets alone: the placement estimate of revision A's long tree nets reads over the limits that
# their routed wires meet
set patch_pin_names {}
foreach net $changed {
    foreach iterm [$net getITerms] {
        dict set patch_pin_names "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" 1
    }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow}
set channel [open $reports/patch.limits.rpt w]
set limit_violations 0
foreach line [split $limits \n] {
    if {[regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin] && ![dict exists $patch_pin_names [plain $pin]]} {
        continue
    }
    if {[string match *VIOLATED* $line]} {
        incr limit_violations
    }
    puts $channel $line
}
close $channel

proc worst_slack {side scene pins} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $scene -to $pins -format end \
        -group_path_count 100000 -digits 3}
    set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $text]
    set failing [llength [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]]
    return [list [tcl::mathfunc::min {*}$slacks] $failing [llength $slacks]]
}
lassign [worst_slack max slow $patch_pins] setup setup_failing endpoints
lassign [worst_slack min fast $patch_pins] hold hold_failing
puts [format "REVC %d pins reconnected on %d spares, %d new nets, %d nets changed" [llength $revc_connections] \
    [dict size $spares_used] [llength $revc_new_nets] [llength $changed]]
puts [format "REVC patch paths on placement estimates, %d path ends: setup slow %.3f ns (%d failing), hold fast %.3f ns\
 (%d failing), %d slew, load and fanout violations on the changed nets" $endpoints $setup $setup_failing $hold \
    $hold_failing $limit_violations]
write_stage_reports connect "placement estimates" "[llength $changed] nets changed"
