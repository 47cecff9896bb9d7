source flow/settings.tcl
read_db $::env(TIE_SWAP_DB)
set block [ord::get_db_block]
set case_dir $::env(TIE_SWAP_DIR)
set moves $::env(TIE_SWAP_MOVES)
set reach [expr {60 * [$block getDbUnitsPerMicron]}]

# TIE NETS
# A load moves from a tie net to another tie of the same kind nearby that has room, so the function stays as it was
proc tie_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc loads {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}
proc pin_place {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set ties {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [tie_net $inst] ne "NULL"} {
        lappend ties $inst
    }
}

# A net that gives a load has a free slot after it, and can take one in turn
set changed {}
set moved 0
set receivers [lmap inst $ties { expr {[llength [loads [tie_net $inst]]] < $tie_fanout ? $inst : [continue]} }]
while {[llength $receivers] && $moved < $moves} {
    set receivers [lassign $receivers receiver]
    set target [tie_net $receiver]
    set here [$receiver getLocation]
    set donor ""
    foreach inst $ties {
        set net [tie_net $inst]
        if {$inst eq $receiver || [$inst getMaster] ne [$receiver getMaster] || [llength [loads $net]] < 2
                || [$net getName] in $changed} {
            continue
        }
        set gap [distance [$inst getLocation] $here]
        if {$gap <= $reach && ($donor eq "" || $gap < $best)} {
            set donor $inst
            set best $gap
        }
    }
    if {$donor eq ""} {
        continue
    }
    set source [tie_net $donor]
    set nearest ""
    set closest 0
    foreach iterm [loads $source] {
        if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] isDoNotTouch]} {
            continue
        }
        set gap [distance [pin_place $iterm] $here]
        if {$nearest eq "" || $gap < $closest} {
            set nearest $iterm
            set closest $gap
        }
    }
    if {$nearest eq ""} {
        continue
    }
    foreach net [list $source $target] {
        $net setDoNotTouch 0
    }
    $nearest disconnect
    $nearest connect $target
    puts [format "TIE %s/%s from %s to %s, %.1f um from its new tie" [[$nearest getInst] getName] \
        [[$nearest getMTerm] getName] [$source getName] [$target getName] \
        [expr {$closest / double([$block getDbUnitsPerMicron])}]]
    lappend changed [$source getName] [$target getName]
    incr moved
    lappend receivers $donor
}
if {$moved == 0} {
    error "no tie net with a free slot has a tie of its kind within 60 um"
}

# CHANGED NETS
set changed [lsort -unique $changed]
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
file mkdir $case_dir/reports
write_def $case_dir/connect.def
set channel [open $case_dir/reports/changed_nets.txt w]
puts $channel [join $changed \n]
close $channel
puts "TIE [llength $changed] changed nets"
