# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails reach TopMetal1 by via stacks. Sparse Metal5 stripes join TopMetal1 and lie midway between two rails, a
# whole number of rows apart: over a rail they would cut its stack (PDN-0179), and vias down to the rails along their
# length would close Metal2 and Metal4 under them. Metal5 stays mostly free for signals, since it is the only signal
# layer that crosses the macros
set core_metal5_pitch [expr {$core_metal5_rows * $row_height}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_metal5_width -pitch $core_metal5_pitch \
    -offset [expr {($core_metal5_pitch + $row_height) / 2}] -spacing [expr {$row_height - $core_metal5_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# Horizontal Metal5 stripes cross the banks' upright Metal4 supply pins and reach up to the TopMetal1 stripes
define_pdn_grid -name banks -macro -cells [join $macro_masters |] -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch \
    -offset 10.0 -spacing [expr {$macro_metal5_pitch / 4 - $macro_metal5_width}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
source flow/supply_pins.tcl

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
