# PINS
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# North edge: the neighbors' order, west to east, over the top row's corridor. Spread across the whole edge, the pins
# above the macros sent their wires east along the band to the corridor and back (sig_data[4]: 2,029 um for 291 um)
set channel [open $north_pin_file]
set north_pins [split [string trim [read $channel]] "\n"]
close $channel
set north_low [expr {double([[[dict get $banks u_work] getBBox] xMax]) / $dbu + $macro_halo}]
set north_high [expr {double([[[dict get $banks u_map0] getBBox] xMin]) / $dbu - $macro_halo}]
set north_pitch [expr {floor(($north_high - $north_low) / ([llength $north_pins] - 1) / 0.48) * 0.48}]
set north_start [expr {0.48 * round(($north_low + $north_high - $north_pitch * ([llength $north_pins] - 1)) / 2 / 0.48)}]
set index 0
foreach pin $north_pins {
    place_pin -pin_name $pin -layer $north_pin_layer -location [list [expr {$north_start + $index * $north_pitch}] $die_uy] \
        -force_to_die_boundary -placed_status
    incr index
}

# West edge: the center band's stretch, groups from north to south
set west_pins {}
foreach group $west_pin_groups {
    foreach pattern $group {
        set names {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
        lappend west_pins {*}[lsort -dictionary $names]
    }
}
set west_top [expr {$raw_y - $macro_halo}]
set west_bottom [expr {$ref_high_y + $height_512 + $macro_halo}]
set west_pitch [expr {floor(($west_top - $west_bottom) / ([llength $west_pins] - 1) / 0.42) * 0.42}]
set west_start [expr {0.42 * round(($west_top + $west_bottom + $west_pitch * ([llength $west_pins] - 1)) / 2 / 0.42)}]
set index 0
foreach pin $west_pins {
    place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 [expr {$west_start - $index * $west_pitch}]] \
        -force_to_die_boundary -placed_status
    incr index
}

foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $north_pins && [$bterm getName] ni $west_pins} {
        error "port [$bterm getName] has no side"
    }
}
puts [format "FLOORPLAN %d pins north at a %.2f um pitch, %d pins west at a %.2f um pitch" \
    [llength $north_pins] $north_pitch [llength $west_pins] $west_pitch]
