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

# ROWS
# The reference rows stand from the south edge up, the second one a reference channel above the first; the top row
# stands an interface band below the north edge, and the raw row a measurement channel below it
set row_bottoms {}
set row_heights {}
dict for {row units} $macro_rows {
    dict set row_heights $row [tcl::mathfunc::max {*}[lmap {unit side} $units {
        expr {double([[[dict get $banks $unit] getMaster] getHeight]) / $dbu}
    }]]
}
set ref_low_y $core_ly
set reference_top [expr {$ref_low_y + [dict get $row_heights reference_low]}]
if {[dict exists $macro_rows reference_high]} {
    set ref_high_y [expr {$reference_top + $reference_channel}]
}
set top_y [expr {$core_uy - $interface_band - [dict get $row_heights top]}]
set raw_y [expr {$top_y - $measurement_channel - [dict get $row_heights raw]}]

# Bottom edges on the row grid
foreach name {ref_high_y top_y raw_y} {
    if {[info exists $name]} {
        set $name [expr {$core_ly + floor(([set $name] - $core_ly) / $row_height) * $row_height}]
    }
}
dict set row_bottoms reference_low $ref_low_y
dict set row_bottoms raw $raw_y
dict set row_bottoms top $top_y
if {[info exists ref_high_y]} {
    dict set row_bottoms reference_high $ref_high_y
    set reference_top [expr {$ref_high_y + [dict get $row_heights reference_high]}]
}

set placement {}
dict for {row units} $macro_rows {
    foreach {unit side} $units {
        dict set placement $unit [list $side [dict get $row_bottoms $row]]
    }
}
if {[lsort [dict keys $placement]] ne [lsort [dict keys $banks]]} {
    error "the macro rows place [lsort [dict keys $placement]], the netlist has [lsort [dict keys $banks]]"
}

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

if {[info exists ref_high_y]} {
    puts [format "FLOORPLAN reference channel %.2f um" [expr {$ref_high_y - $ref_low_y - [dict get $row_heights reference_low]}]]
}
puts [format "FLOORPLAN measurement channel %.2f um, center band %.2f um, interface band %.2f um" \
    [expr {$top_y - $raw_y - [dict get $row_heights raw]}] [expr {$raw_y - $reference_top}] \
    [expr {$core_uy - $top_y - [dict get $row_heights top]}]]
foreach unit [lsort [dict keys $banks]] {
    set inst [dict get $banks $unit]
    set box [$inst getBBox]
    puts [format "FLOORPLAN %-7s %-3s at (%.2f, %.2f) to (%.2f, %.2f)" $unit [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
