# MACRO PLACEMENT
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Banks by master and by the wrapper instance that holds them
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters && [regexp {^(u_[a-z0-9]+)\\?/u_macro$} [$inst getName] -> unit]} {
        dict set banks $unit $inst
    }
}
if {[lsort [dict keys $banks]] ne [lsort [dict keys $macro_orientation]]} {
    error "banks found: [lsort [dict keys $banks]]"
}

set height_512 [expr {double([[[dict get $banks u_work] getMaster] getHeight]) / $dbu}]

# Rows from the south edge: reference pair, reference channel, ref2/ref3, center band, raw pair, measurement channel, top row
set ref_low_y $core_ly
set ref_high_y [expr {$ref_low_y + $height_512 + $reference_channel}]
set top_y [expr {$core_uy - $interface_band - $height_512}]
set raw_y [expr {$top_y - $measurement_channel - $height_512}]

# Bottom edges on the row grid
foreach name {ref_high_y top_y raw_y} {
    set $name [expr {$core_ly + floor(([set $name] - $core_ly) / $row_height) * $row_height}]
}

set placement [dict create \
    u_ref0 [list west $ref_low_y] u_ref1 [list east $ref_low_y] \
    u_ref2 [list west $ref_high_y] u_ref3 [list east $ref_high_y] \
    u_raw0 [list west $raw_y] u_raw1 [list east $raw_y] \
    u_work [list west $top_y] u_map0 [list east_second $top_y] u_map1 [list east $top_y]]

# u_map0 stands one halo west of u_map1: abutted, the two macros' edge shapes broke the Metal1 spacing and n-well
# rules of the kit's deck
dict for {unit where} $placement {
    lassign $where side y
    set inst [dict get $banks $unit]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    switch $side {
        west { set x $core_lx }
        east { set x [expr {$core_ux - $width}] }
        east_second { set x [expr {$core_ux - 2 * $width - $macro_halo}] }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $macro_orientation $unit] -exact
    $inst setPlacementStatus FIRM
}

# Rows under the macros and their halos go, so no cell is placed there
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

puts [format "FLOORPLAN reference channel %.2f um, measurement channel %.2f um, center band %.2f um, interface band %.2f um" \
    [expr {$ref_high_y - $ref_low_y - $height_512}] [expr {$top_y - $raw_y - $height_512}] \
    [expr {$raw_y - $ref_high_y - $height_512}] [expr {$core_uy - $top_y - $height_512}]]
foreach unit [lsort [dict keys $banks]] {
    set inst [dict get $banks $unit]
    set box [$inst getBBox]
    puts [format "FLOORPLAN %-7s %-3s at (%.2f, %.2f) to (%.2f, %.2f)" $unit [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
