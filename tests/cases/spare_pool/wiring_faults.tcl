read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# Nothing in the copy is held, since an edit of a held cell or net is refused
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

proc spares {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no spare matches $pattern"
    }
    return [lsort -dictionary -index 0 [lmap inst $found { list [$inst getName] $inst }]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Synthesized NAND gates whose inputs the faults take
set victims {}
foreach inst [$block getInsts] {
    if {[regexp {^_\d+_$} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_nand2_1" && [llength $victims] < 4} {
        lappend victims $inst
    }
}
lassign $victims first second third fourth

# SPARE GATES
set gate [lindex [spares {^spare_g\d+_inv_4$}] 0 1]
[$gate findITerm A] connect [[$first findITerm A] getNet]
puts "UNTIED [$gate getName]"
set gate [lindex [spares {^spare_g\d+_xor2_1$}] 0 1]
$gate setPlacementStatus PLACED
puts "UNFIXED [$gate getName]"
set gate [lindex [spares {^spare_g\d+_o21ai_1$}] 0 1]
[$gate findITerm B1] disconnect
puts "FLOATING [$gate getName]"

# SPARE FLOPS
lassign [lmap entry [lrange [spares {^spare_g\d+_sdfrbp_1$}] 0 3] { lindex $entry 1 }] scan complement open data
set pin [$second findITerm A]
$pin disconnect
$pin connect [[$scan findITerm Q] getNet]
puts "SCAN [$scan getName]"
set net [odb::dbNet_create $block complement_net]
[$complement findITerm Q_N] connect $net
set pin [$third findITerm A]
$pin disconnect
$pin connect $net
puts "COMPLEMENT [$complement getName]"
[$open findITerm SCE] disconnect
puts "OPEN [$open getName]"
[$data findITerm D] connect [[$first findITerm B] getNet]
puts "DATA [$data getName]"

# A reset flop on its site's tie-high, and a tied flop on that reset net
set reset_flops [spares {^spare_flop_\w+_reset_\d+$}]
set moved [lindex $reset_flops 0 1]
set kept [lindex $reset_flops end 1]
regexp {^spare_flop_(\w+)_reset_\d+$} [$moved getName] -> site
foreach {name tie} [concat {*}[spares "^spare_tie_flop_${site}_\\d+\$"]] {
    if {[[$tie getMaster] getName] eq "sg13g2_tiehi"} {
        [$moved findITerm RESET_B] connect [output_net $tie]
    }
}
puts "RESET_TIED [$moved getName]"
set reset_net [[$kept findITerm RESET_B] getNet]
set tied [lindex [spares {^spare_flop_\w+_tied_\d+$}] 0 1]
[$tied findITerm RESET_B] connect $reset_net
puts "TIED_RESET [$tied getName]"

# SPARE TIES
# The grid clusters' last tie-low is filled to the fanout limit with spare inputs from the others, and their first
# tie-high takes a synthesized gate's input
set tie_low ""
set tie_high ""
set donors {}
foreach {name tie} [concat {*}[spares {^spare_tie_g\d+_\d+$}]] {
    set master [[$tie getMaster] getName]
    if {$master eq "sg13g2_tiehi" && $tie_high eq ""} {
        set tie_high $tie
    } elseif {$master eq "sg13g2_tielo"} {
        if {$tie_low ne ""} {
            lappend donors $tie_low
        }
        set tie_low $tie
    }
}
set full [output_net $tie_low]
foreach donor [lreverse $donors] {
    foreach iterm [[output_net $donor] getITerms] {
        if {[llength [$full getITerms]] > 8} {
            break
        }
        if {[$iterm isInputSignal]} {
            $iterm connect $full
        }
    }
}
puts "FULL_TIE [$full getName]"
set pin [$fourth findITerm A]
$pin disconnect
$pin connect [output_net $tie_high]
puts "FOREIGN [[output_net $tie_high] getName]"

# RESET NET
# Filled to the fanout limit with the reset pins of registers that have none
foreach inst [$block getInsts] {
    if {[llength [$reset_net getITerms]] > 8} {
        break
    }
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [string match spare_* [$inst getName]] || [$pin getNet] eq "NULL"} {
        continue
    }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
        $pin connect $reset_net
    }
}
puts "FULL_RESET [$reset_net getName]"

# TAP REGISTERS
# Under other names, so that the allotment has nothing to be measured from
set index 0
foreach inst [$block getInsts] {
    if {[string match {u_resampler/tap_samples\[*} [string map {\\ {}} [$inst getName]]]} {
        $inst rename renamed_tap_[incr index]
    }
}
write_db $::env(CASE_DB)
