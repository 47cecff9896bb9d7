# READ REGISTERS
# Each bank's read data leave the macro late in the cycle, so every read register is placed in the rows just outside
# the halo, at the x of its own output pin, and fixed there. Left to the placer, many stood on the bank's far side
set rows_by_y {}
foreach row [$block getRows] {
    dict set rows_by_y [lindex [$row getOrigin] 1] $row
}
set site_dbu [expr {int(round($site_width * $dbu))}]
set row_dbu [expr {int(round($row_height * $dbu))}]
set fixed_registers 0
dict for {unit inst} $banks {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set first_row [expr {int(ceil(([$box yMax] + $macro_halo * $dbu - [$core yMin]) / double($row_dbu)))}]
        set row_step 1
    } else {
        set first_row [expr {int(floor(([$box yMin] - $macro_halo * $dbu - [$core yMin]) / double($row_dbu))) - 1}]
        set row_step -1
    }
    set row_end {}
    for {set bit 0} {[set pin [$inst findITerm "A_DOUT\[$bit\]"]] ne "NULL"} {incr bit} {
        set register [$block findInst "$unit\\/rdata\\\[$bit\\\]\$_DFF_P_"]
        if {$register eq "NULL"} {
            error "$unit has no read register for A_DOUT\[$bit\]"
        }
        set width [[$register getMaster] getWidth]
        set pin_box [$pin getBBox]
        set x [expr {[$core xMin] + $site_dbu * round((([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2 - [$core xMin]) / double($site_dbu))}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
        # The first of the rows where the cell still fits right of the last one
        set row_index 0
        while {[dict exists $row_end $row_index] && [dict get $row_end $row_index] > $x} {
            incr row_index
        }
        dict set row_end $row_index [expr {$x + $width}]
        set y [expr {[$core yMin] + ($first_row + $row_step * $row_index) * $row_dbu}]
        $register setOrient [[dict get $rows_by_y $y] getOrient]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        incr fixed_registers
    }
}
puts "FLOORPLAN $fixed_registers read registers fixed beside their banks' output pins"

# RAW READ MUX
# The mux is guided to the middle of the measurement channel, between the raw and working banks' read registers,
# where the revision B clamp goes
set mux_cells {}
foreach cell [$block getInsts] {
    if {[string match $raw_read_mux_cells [string map {\\ {}} [$cell getName]]]} {
        lappend mux_cells $cell
    }
}
if {![llength $mux_cells]} {
    error "no cell matches $raw_read_mux_cells"
}
set channel_low [expr {$raw_y + $height_512 + $macro_halo + $read_register_rows * $row_height}]
set channel_high [expr {$top_y - $macro_halo - $read_register_rows * $row_height}]
# The region is a fence to every other cell, so it keeps to the corridor's width. Across the whole channel it left the
# banks' port registers and clock leaves no room on their pin side
set halo_dbu [expr {int(round($macro_halo * $dbu))}]
set mux_low_x [expr {[[[dict get $banks u_raw0] getBBox] xMax] + $halo_dbu}]
set mux_high_x [expr {[[[dict get $banks u_raw1] getBBox] xMin] - $halo_dbu}]
set region [odb::dbRegion_create $block raw_read_mux]
odb::dbBox_create $region $mux_low_x [expr {int(round($channel_low * $dbu))}] $mux_high_x [expr {int(round($channel_high * $dbu))}]
$region setRegionType SUGGESTED
set group [odb::dbGroup_create $region raw_read_mux]
foreach cell $mux_cells {
    $group addInst $cell
}
puts [format "FLOORPLAN %d raw read mux cells guided to the measurement channel, %.2f to %.2f um" [llength $mux_cells] $channel_low $channel_high]
