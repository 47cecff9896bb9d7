# SUPPLY PINS
# The chip feeds the TopMetal1 stripes from its TopMetal2 straps, so each supply pin is only the stretch of a stripe
# under a strap. Pins along the whole stripe would let the drop analysis feed the grid everywhere
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]

# Strap pairs centered on the die, on whole microns
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
if {![info exists strap_pairs]} {
    set strap_pairs [expr {int($die_height / $strap_pitch)}]
}
set pattern_height [expr {($strap_pairs - 1) * $strap_pitch + 2 * $strap_width + $strap_spacing}]
set first_strap [expr {round(($die_height - $pattern_height) / 2)}]

foreach {name type offset} [list VDD POWER 0.0 VSS GROUND [expr {$strap_width + $strap_spacing}]] {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }

    set stripes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $topmetal1} {
                lappend stripes $sbox
            }
        }
    }
    if {[llength $stripes] == 0} {
        error "$name has no TopMetal1 stripe"
    }

    set pins 0
    for {set pair 0} {$pair < $strap_pairs} {incr pair} {
        set bottom [expr {round(($first_strap + $offset + $pair * $strap_pitch) * $dbu)}]
        set top [expr {$bottom + round($strap_width * $dbu)}]
        foreach sbox $stripes {
            if {[$sbox yMin] > $bottom || [$sbox yMax] < $top} {
                continue
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $topmetal1 [$sbox xMin] $bottom [$sbox xMax] $top
            $bpin setPlacementStatus FIRM
            incr pins
        }
    }
    puts [format "GRID %s: %d pins on TopMetal1 under %d straps from y = %.2f um" $name $pins $strap_pairs \
        [expr {$first_strap + $offset}]]
}
