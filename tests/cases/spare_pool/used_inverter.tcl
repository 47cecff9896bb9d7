read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# A grid cluster's inverter takes over one load of the synthesized inverter nearest to it, from the same input
set spare ""
set tied ""
foreach inst [$block getInsts] {
    if {$spare eq "" && [regexp {^spare_g\d+_inv_1$} [$inst getName]]} {
        set spare $inst
    }
    if {$tied eq "" && [regexp {^spare_g\d+_nor2_1$} [$inst getName]]} {
        set tied $inst
    }
    if {[regexp {^spare_g\d+_sdfrbp_1$} [$inst getName]]} {
        set flop $inst
    }
}
if {$spare eq "" || $tied eq "" || ![info exists flop]} {
    error "no spare inverter, NOR gate or flop in a grid cluster"
}
lassign [$spare getLocation] x y
set nearest ""
foreach inst [$block getInsts] {
    if {![regexp {^_\d+_$} [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_inv_1"} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] < 3 || [[$inst findITerm A] getNet] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $inst]
    }
}
set original [lindex $nearest 1]
set load ""
foreach iterm [[[$original findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set load $iterm
        break
    }
}
foreach inst [list $spare $original [$load getInst]] {
    $inst setDoNotTouch 0
}
[[$original findITerm A] getNet] setDoNotTouch 0
[[$spare findITerm A] getNet] setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect [[$original findITerm A] getNet]
set net [odb::dbNet_create $block used_inverter_net]
[$spare findITerm Y] connect $net
$load disconnect
$load connect $net
puts "USED [$spare getName]"
puts "TIED [$tied getName]"
puts "TIED_FLOP [$flop getName]"
write_db $::env(CASE_DB)
