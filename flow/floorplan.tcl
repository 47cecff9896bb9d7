source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

# DESIGN
read_lef $platform_lef_dir/sg13g2_tech.lef
read_lef $platform_lef_dir/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design saltation
source flow/timing.tcl

# CORE SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * (1.0 + $implementation_allowance) + $macro_area) / $target_utilization}]

set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sized_rows [expr {int(round(sqrt($core_area / $aspect_ratio) / $row_height))}]
set sized_sites [expr {int(round($core_area / ($sized_rows * $row_height) / $site_width))}]
puts [format "FLOORPLAN the netlist sizes the core at %d rows of %d sites" $sized_rows $sized_sites]

# The outline was fixed at RTL freeze. Sizing from a later netlist is printed above for comparison only
lassign $frozen_core_rows_sites rows sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

# The two macro columns and the narrowest corridor must fit, in the lower rows and in the top row, where the map banks
# stand one halo apart
set width_512 [expr {double([[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth]) / $dbu}]
set width_256 [expr {double([[[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist] getWidth]) / $dbu}]
set narrowest [expr {$core_width - $width_512 - max($width_512, 2 * $width_256 + $macro_halo) - 2 * $macro_halo}]
if {$narrowest < $min_corridor} {
    error "core width $core_width um leaves a corridor of $narrowest um, under $min_corridor um"
}

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, allowance %.0f%%, target utilization %.0f%%" \
    $cell_area $macro_area [expr {100 * $implementation_allowance}] [expr {100 * $target_utilization}]]
puts [format "FLOORPLAN core %.2f x %.2f um (%d rows of %d sites), aspect %.3f, die %.2f x %.2f um" \
    $core_width $core_height $rows $sites [expr {$core_width / $core_height}] $die_width $die_height]
puts [format "FLOORPLAN corridor %.2f um at its narrowest, less halos" $narrowest]

# TRACKS
# The kit's own tracks miss the cell pins. These pitches are those of the sites and of the rows' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/macros.tcl
source flow/pins.tcl

# The scan swap must come before the grid, since the grid holds the instances' supply pins
source flow/scan_swap.tcl
source flow/bank_side.tcl
source flow/port_registers.tcl
source flow/power_grid.tcl

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "FLOORPLAN utilization %.1f%% after the scan swap (cells and macros over the core)" \
    [expr {100 * $placed_area / ($core_width * $core_height)}]]

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
