read_db $::env(CELL_DB)
set block [ord::get_db_block]

# Every load of a functional tie but its first moves to a new tie of the same constant beside it
set added 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
            continue
        }
        # The flow holds its tie nets, and a held net refuses to lose a pin
        $net setDoNotTouch 0
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        foreach load [lrange $loads 1 end] {
            incr added
            set tie [odb::dbInst_create $block [$inst getMaster] extra_tie_$added]
            set tie_net [odb::dbNet_create $block extra_tie_net_$added]
            [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
            $load disconnect
            $load connect $tie_net
            $tie setLocation {*}[$inst getLocation]
            $tie setPlacementStatus PLACED
        }
    }
}
puts "SPLIT $added ties added"
write_db $::env(SPLIT_DB)
