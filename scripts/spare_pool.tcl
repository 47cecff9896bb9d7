source flow/settings.tcl
set database $::env(SPARE_DB)
set record $::env(SPARE_RECORD)
set table $::env(SPARE_TABLE)
set groups_file [file rootname $table].groups.txt
file delete $table $groups_file
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
foreach path [concat [list $database $record] $used_file] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

set problems {}
proc fail {message} {
    lappend ::problems $message
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# POOL RECORD
# One row per spare cell and spare tie, written by the pool stage. The group and the type follow from the name
set orients {R0 R90 R180 R270 MY MX MXR90 MYR90}
set flop_sites {channel core ahb}
proc name_group {name master} {
    set site_pattern [join $::flop_sites |]
    if {[regexp "^spare_tie_(g\\d+|m\\d+|flop_($site_pattern))_\\d+\$" $name -> group]} {
        return [expr {$master in {sg13g2_tielo sg13g2_tiehi} ? $group : ""}]
    }
    if {[regexp "^spare_flop_($site_pattern)_(reset|tied)_\\d+\$" $name -> site]} {
        return [expr {[string match sg13g2_sdf* $master] ? "flop_$site" : ""}]
    }
    if {[regexp {^spare_(g\d+)_(\w+)$} $name -> group type] || [regexp {^spare_(m\d+)_(\w+)_\d+$} $name -> group type]} {
        return [expr {"sg13g2_$type" eq $master ? $group : ""}]
    }
    return ""
}

set channel [open $record]
set lines [split [read $channel] "\n"]
close $channel
set recorded {}
set number 0
foreach line $lines {
    incr number
    if {$number == 1} {
        if {$line ne [join {name master x_um y_um orient group} \t]} {
            fail "unparsed line 1 of $record, not the header: $line"
        }
        continue
    }
    if {$line eq "" && $number == [llength $lines]} {
        continue
    }
    set fields [split $line \t]
    lassign $fields name master x y orient group
    if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y] || $orient ni $orients
            || $group eq "" || [name_group $name $master] ne $group} {
        fail "unparsed line $number of $record: $line"
        continue
    }
    if {[dict exists $recorded $name]} {
        fail "line $number of $record lists $name again"
        continue
    }
    dict set recorded $name [dict create master $master x $x y $y orient $orient group $group]
}
if {[dict size $recorded] == 0} {
    fail "$record lists no spare"
}

# USED SPARES
# Revision C names the spares that its patch took. They must be gates or flops of the record
set used {}
if {$used_file ne ""} {
    set channel [open $used_file]
    foreach line [split [read $channel] "\n"] {
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {![dict exists $recorded $name] || [string match spare_tie_* $name]} {
            fail "used spare $name is not a spare gate or flop of $record"
            continue
        }
        dict set used $name 1
    }
    close $channel
}

# LAYOUT AGAINST THE RECORD
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set spares [$inst getName] $inst
    }
}
dict for {name entry} $recorded {
    set master [dict get $entry master]
    if {![dict exists $spares $name]} {
        fail "$name removed: $master in the record, not in the layout"
        continue
    }
    set inst [dict get $spares $name]
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
        fail "$name resized: $now, recorded $master"
    }
    lassign [$inst getLocation] x y
    set x_record [expr {round([dict get $entry x] * $dbu)}]
    set y_record [expr {round([dict get $entry y] * $dbu)}]
    if {$x != $x_record || $y != $y_record || [$inst getOrient] ne [dict get $entry orient]} {
        fail [format "%s moved: at %.3f %.3f %s, recorded %.3f %.3f %s" $name [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] [$inst getOrient] [dict get $entry x] [dict get $entry y] [dict get $entry orient]]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed: [$inst getPlacementStatus]"
    }
}
dict for {name inst} $spares {
    if {![dict exists $recorded $name]} {
        fail "$name ([[$inst getMaster] getName]) is in the layout, not in the record"
    }
}

# The spares of the record that the layout still holds, by kind
set ties {}
set flops {}
set gates {}
set roles {}
dict for {name entry} $recorded {
    if {![dict exists $spares $name]} {
        continue
    }
    set inst [dict get $spares $name]
    if {[string match spare_tie_* $name]} {
        lappend ties $inst
        dict set roles $name ties
    } elseif {[string match sg13g2_sdf* [dict get $entry master]]} {
        lappend flops $inst
        dict set roles $name flops
    } else {
        lappend gates $inst
        dict set roles $name gates
    }
}

# SPARE TIES
proc load_pins {net {except ""}} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $except} {
            lappend pins $iterm
        }
    }
    return [concat $pins [$net getBTerms]]
}

proc pin_name {term} {
    if {[string match *dbBTerm* $term]} {
        return [plain [$term getName]]
    }
    return "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

set tie_nets {}
set tie_lines {}
set foreign_loads {}
set tie_loads {}
set fewest_free ""
foreach tie $ties {
    set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
        lappend tie_lines [format "%-28s %-13s no net" [$tie getName] [[$tie getMaster] getName]]
        continue
    }
    dict set tie_nets $net [[$tie getMaster] getName]
    set loads [load_pins $net $output]
    lappend tie_loads [llength $loads]
    set free [expr {$tie_fanout - [llength $loads]}]
    lappend tie_lines [format "%-28s %-13s %-32s %d loads, %d free" [$tie getName] [[$tie getMaster] getName] \
        [plain [$net getName]] [llength $loads] $free]
    if {$free < 1} {
        fail "spare tie net [plain [$net getName]] has [llength $loads] loads, no free slot under the fanout limit of $tie_fanout"
    }
    if {$fewest_free eq "" || $free < [lindex $fewest_free 0]} {
        set fewest_free [list $free [plain [$net getName]]]
    }
    foreach load $loads {
        if {[string match *dbBTerm* $load] || ![string match spare_* [[$load getInst] getName]]} {
            if {$used_file eq ""} {
                fail "spare tie net [plain [$net getName]] loads [pin_name $load], which is not a spare"
            } else {
                lappend foreign_loads [pin_name $load]
            }
        }
    }
}

proc on_spare_tie {iterm {master ""}} {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $::tie_nets $net]} {
        return 0
    }
    return [expr {$master eq "" || [dict get $::tie_nets $net] eq $master}]
}

proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}]
}

# SPARE GATES
# Unused, every input is on a spare tie and the output drives nothing. Used, no input is tied and the output drives
# a load
foreach inst $gates {
    set name [$inst getName]
    set is_used [dict exists $used $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL"} {
                fail "$name input $pin is unconnected"
            } elseif {$is_used && [on_spare_tie $iterm]} {
                fail "used spare $name input $pin is still on spare tie net [net_name $iterm]"
            } elseif {!$is_used && ![on_spare_tie $iterm]} {
                fail "$name input $pin is on [net_name $iterm], not on a spare tie"
            }
        } elseif {[$iterm isOutputSignal]} {
            set loads [expr {[$iterm getNet] eq "NULL" ? {} : [load_pins [$iterm getNet] $iterm]}]
            if {$is_used && [llength $loads] == 0} {
                fail "used spare $name drives nothing"
            } elseif {!$is_used && [llength $loads]} {
                fail "$name output [[$iterm getMTerm] getName] drives [llength $loads] loads: [join [lmap load [lrange $loads 0 2] { pin_name $load }] {, }]"
            }
        }
    }
}

# SPARE FLOPS
# Q leads only to scan inputs of the chain, through buffers, inverters and delay cells, or to a scan_out port
proc scan_ends {net} {
    set ends {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
                lappend ends [list scan [pin_name $iterm]]
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master] && ![string match spare_* [$inst getName]]} {
                set output [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } else {
                lappend ends [list other [pin_name $iterm]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ends [list [expr {[string match scan_out* [$bterm getName]] ? "scan" : "other"}] [pin_name $bterm]]
        }
    }
    return $ends
}

set reset_nets {}
set site_counts {}
foreach inst $flops {
    set name [$inst getName]
    set is_used [dict exists $used $name]
    foreach pin {CLK SCE SCD D RESET_B Q} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            fail "$name $pin is unconnected"
        }
    }
    set data [$inst findITerm D]
    if {[$data getNet] ne "NULL"} {
        if {$is_used && [on_spare_tie $data]} {
            fail "used spare $name D is still on spare tie net [net_name $data]"
        } elseif {!$is_used && ![on_spare_tie $data]} {
            fail "$name D is on [net_name $data], not on a spare tie"
        }
    }

    # A reset net is driven by a port or a cell other than a tie
    set reset [$inst findITerm RESET_B]
    set kind tied
    if {[regexp {^spare_flop_\w+_reset_\d+$} $name]} {
        set kind reset
        set net [$reset getNet]
        if {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" ? ![llength [$net getBTerms]] : [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                fail "$name RESET_B is on [net_name $reset], not on a reset net"
            } else {
                dict lappend reset_nets $net $name
            }
        }
    } elseif {[$reset getNet] ne "NULL" && ![on_spare_tie $reset sg13g2_tiehi]} {
        fail "$name RESET_B is on [net_name $reset], not on a spare tie-high"
    }
    set group [dict get $recorded $name group]
    dict lappend site_counts $group $kind

    if {!$is_used} {
        set q [$inst findITerm Q]
        if {[$q getNet] ne "NULL"} {
            foreach end [scan_ends [$q getNet]] {
                if {[lindex $end 0] ne "scan"} {
                    fail "$name Q drives [lindex $end 1], not a scan input of the chain"
                }
            }
        }
        set complement [$inst findITerm Q_N]
        if {$complement ne "NULL" && [$complement getNet] ne "NULL" && [llength [load_pins [$complement getNet] $complement]]} {
            fail "$name Q_N drives [llength [load_pins [$complement getNet] $complement]] loads"
        }
    }
}

# Every reset leaf that spare flops join keeps a free slot. Before the clock tree stage builds the reset trees, a
# placed layout's reset nets are the repairs' and are not judged
set reset_trees 0
foreach inst [$block getInsts] {
    if {[string match reset_tree_* [$inst getName]]} {
        set reset_trees 1
        break
    }
}
set reset_lines {}
if {!$reset_trees} {
    set reset_nets {}
}
dict for {net names} $reset_nets {
    set driver [$net getFirstOutput]
    set loads [load_pins $net $driver]
    set free [expr {$tree_fanout - [llength $loads]}]
    lappend reset_lines [format "%-32s %-24s %d loads, %d free, spares %s" [plain [$net getName]] \
        [expr {$driver eq "NULL" ? "port" : [plain [[$driver getInst] getName]]}] [llength $loads] $free [join $names {, }]]
    if {$free < 1} {
        fail "reset net [plain [$net getName]] of [join $names {, }] has [llength $loads] loads, no free slot under the fanout limit of $tree_fanout"
    }
}

# DISTANCES
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

set members {}
foreach inst [concat $gates $flops $ties] {
    dict lappend members [dict get $recorded [$inst getName] group] $inst
}

proc group_center {group} {
    set x 0.0
    set y 0.0
    set cells [dict get $::members $group]
    foreach inst $cells {
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

set grid_centers {}
foreach group [lsort -dictionary [dict keys $members]] {
    if {[string match g* $group]} {
        dict set grid_centers $group [group_center $group]
    }
}

# Farthest logic from its nearest grid cluster. Fill, taps, decaps, diodes and the spares themselves are left out
set farthest {0.0 "" "" ""}
set served {}
if {[dict size $grid_centers] == 0} {
    fail "no grid cluster in the layout"
} else {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [regexp {^sg13g2_(fill|decap|tap|antenna)} [$master getName]]
                || [string match spare_* [$inst getName]]} {
            continue
        }
        set point [center $inst]
        set best ""
        dict for {group cluster} $grid_centers {
            set d [distance $point $cluster]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $group]
            }
        }
        lassign $best d group
        if {![dict exists $served $group]} {
            dict set served $group [list 0 0.0 ""]
        }
        lassign [dict get $served $group] count worst worst_name
        incr count
        if {$d > $worst} {
            set worst $d
            set worst_name [plain [$inst getName]]
        }
        dict set served $group [list $count $worst $worst_name]
        if {$d > [lindex $farthest 0]} {
            set farthest [list $d [plain [$inst getName]] [$master getName] $group]
        }
    }
}

# Join spares of the allotment to the nearest tap register. An allotment group belongs to the site of the settings'
# allotments whose cells stand nearest its center, and the join spares are the groups of the tap registers' site
set join_reach 20.0
set tap_pattern {u_resampler/tap_samples\[*}
set taps {}
set site_cells {}
set tap_sites {}
set allotment_sites [expr {[info exists spare_allotments] ? $spare_allotments : {}}]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[string match $tap_pattern $name]} {
        lappend taps [list [center $inst] $name]
    }
    foreach {site pattern size mix} $allotment_sites {
        if {[string match $pattern $name] && ![string match spare_* $name]} {
            dict lappend site_cells $site [center $inst]
            if {[string match $tap_pattern $name]} {
                dict set tap_sites $site 1
            }
        }
    }
}
proc allotment_site {group} {
    set point [group_center $group]
    set best ""
    dict for {site points} $::site_cells {
        foreach cell $points {
            set d [distance $point $cell]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $site]
            }
        }
    }
    return [lindex $best 1]
}
set join_distances {}
set join_worst {0.0 "" ""}
set other_groups {}
if {[llength [dict keys $members m*]] && ![llength $taps]} {
    fail "no u_resampler/tap_samples register in the layout to measure the allotment from"
    set gates_near_taps {}
} else {
    set gates_near_taps $gates
}
foreach inst $gates_near_taps {
    set group [dict get $recorded [$inst getName] group]
    if {![string match m* $group] || [dict exists $other_groups $group]} {
        continue
    }
    if {[dict size $site_cells] && ![dict exists $join_distances $group]} {
        set site [allotment_site $group]
        if {![dict exists $tap_sites $site]} {
            dict set other_groups $group $site
            continue
        }
    }
    set point [center $inst]
    set best ""
    foreach tap $taps {
        set d [distance $point [lindex $tap 0]]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d [lindex $tap 1]]
        }
    }
    dict lappend join_distances $group [list [$inst getName] {*}$best]
    if {[lindex $best 0] > [lindex $join_worst 0]} {
        set join_worst [list [lindex $best 0] [$inst getName] [lindex $best 1]]
    }
}

# TABLE
proc kind_of {group} {
    switch -glob -- $group {
        g* { return grid }
        m* { return allotment }
        default { return $group }
    }
}
set columns [list grid allotment {*}[lmap site $flop_sites { string cat flop_$site }]]
set kinds {}
set kind_counts {}
set masters {}
set left {}
foreach inst [concat $gates $flops $ties] {
    set name [$inst getName]
    set group [dict get $recorded $name group]
    set kind [kind_of $group]
    set role [dict get $roles $name]
    dict set kinds $kind $group 1
    dict incr kind_counts [list $kind $role]
    set master [[$inst getMaster] getName]
    dict incr masters [list $master $kind]
    dict incr masters [list $master all]
    if {$role ne "ties" && ![dict exists $used $name]} {
        dict incr left [list $master $kind]
        dict incr left [list $master all]
    }
}

proc count {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

set lines [list "Spare pool of $database against $record, generated by scripts/spare_pool.tcl" ""]
lappend lines [format "%-16s %7s %7s %7s %7s" "" groups gates flops ties]
set totals {0 0 0 0}
foreach kind $columns {
    if {![dict exists $kinds $kind]} {
        continue
    }
    set row [list [dict size [dict get $kinds $kind]] {*}[lmap role {gates flops ties} { count $kind_counts [list $kind $role] }]]
    set totals [lmap a $totals b $row { expr {$a + $b} }]
    lappend lines [format "%-16s %7d %7d %7d %7d" $kind {*}$row]
}
lappend lines [format "%-16s %7d %7d %7d %7d" all {*}$totals]

proc master_table {title table} {
    set lines {}
    lappend lines [format "%-22s %s %7s" $title [join [lmap column $::columns { format %10s [string map {flop_ {}} $column] }] ""] all]
    foreach master [lsort -dictionary [lsort -unique [lmap key [dict keys $table] { lindex $key 0 }]]] {
        set cells [lmap column $::columns { format %10d [count $table [list $master $column]] }]
        lappend lines [format "%-22s %s %7d" $master [join $cells ""] [count $table [list $master all]]]
    }
    return $lines
}
lappend lines ""
lappend lines {*}[master_table "cells by master" $masters]

lappend lines ""
if {[dict size $tie_nets]} {
    lappend lines [format "spare ties: %d cells on %d nets, %d to %d loads a net, fewest free slots %d (%s) under the fanout limit of %d" \
        [llength $ties] [dict size $tie_nets] [tcl::mathfunc::min {*}$tie_loads] [tcl::mathfunc::max {*}$tie_loads] \
        {*}$fewest_free $tie_fanout]
} else {
    lappend lines "spare ties: [llength $ties] cells, none drives a net"
}
if {[llength $foreign_loads]} {
    lappend lines "loads on spare ties that are not spares: [llength $foreign_loads] ([join [lrange $foreign_loads 0 4] {, }])"
}
if {[lindex $farthest 1] ne ""} {
    lappend lines [format "farthest logic from its nearest grid cluster: %.1f um, %s (%s) to %s" {*}$farthest]
}
if {[dict size $join_distances]} {
    set within 0
    set joins 0
    dict for {group entries} $join_distances {
        foreach entry $entries {
            incr joins
            if {[lindex $entry 1] <= $join_reach} {
                incr within
            }
        }
    }
    lappend lines [format "allotment join spares to the nearest tap_samples register: at most %.1f um (%s to %s), %d of %d within %.0f um" \
        {*}$join_worst $within $joins $join_reach]
    dict for {group entries} $join_distances {
        set worst [lindex [lsort -real -index 1 -decreasing $entries] 0]
        lappend lines [format "  %-6s %3d spares, at most %5.1f um (%s)" $group [llength $entries] [lindex $worst 1] [lindex $worst 0]]
    }
}
dict for {group site} $other_groups {
    lappend lines "allotment group $group stands at the $site site, not beside the tap registers"
}
if {$reset_trees} {
    lappend lines "reset nets of spare flops, free slots under the fanout limit of $tree_fanout:"
    foreach line $reset_lines {
        lappend lines "  $line"
    }
} else {
    lappend lines "reset nets of spare flops not judged: the layout has no reset tree yet"
}
foreach group [lsort -dictionary [dict keys $site_counts]] {
    if {[string match flop_* $group]} {
        set kinds_here [dict get $site_counts $group]
        lappend lines [format "site %-14s %d flops, %d on the reset net, %d tied inactive" $group [llength $kinds_here] \
            [llength [lsearch -all $kinds_here reset]] [llength [lsearch -all $kinds_here tied]]]
    }
}

if {$used_file ne ""} {
    lappend lines ""
    lappend lines "used spares from $used_file: [dict size $used]"
    foreach name [lsort -dictionary [dict keys $used]] {
        if {[dict exists $spares $name]} {
            lappend lines [format "  %-28s %-22s %s" $name [[[dict get $spares $name] getMaster] getName] [dict get $recorded $name group]]
        }
    }
    lappend lines ""
    lappend lines {*}[master_table "spares left by master" $left]
}

# GROUPS
set group_lines [list "Spare groups of $database, generated by scripts/spare_pool.tcl" ""]
foreach group [lsort -dictionary [dict keys $members]] {
    set cells [dict get $members $group]
    set line [format "%-14s %3d cells" $group [llength $cells]]
    if {[dict exists $grid_centers $group]} {
        append line [format ", center %.1f %.1f um" {*}[dict get $grid_centers $group]]
        if {[dict exists $served $group]} {
            lassign [dict get $served $group] count worst worst_name
            append line [format ", nearest for %d cells, the farthest %.1f um (%s)" $count $worst $worst_name]
        }
    }
    lappend group_lines $line
    if {[dict exists $join_distances $group]} {
        foreach entry [lsort -index 0 -dictionary [dict get $join_distances $group]] {
            lappend group_lines [format "    %-28s %5.1f um to %s" {*}$entry]
        }
    }
}
lappend group_lines "" "Spare ties"
lappend group_lines {*}$tie_lines

foreach problem $problems {
    lappend lines "FAIL $problem"
}
lappend lines [expr {[llength $problems] ? "SPARE POOL FAIL" : "SPARE POOL PASS"}]
set channel [open $groups_file w]
puts $channel [join $group_lines "\n"]
close $channel
set channel [open $table w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

if {[llength $problems]} {
    error "[llength $problems] checks of the spare pool fail"
}
