read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# A grid cluster's inverter, two sites to the east
set spare ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_inv_1$} [$inst getName]]} {
        set spare $inst
        break
    }
}
if {$spare eq ""} {
    error "no spare inverter in a grid cluster"
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + 2 * $site}] $y
$spare setPlacementStatus FIRM
puts "MOVED [$spare getName]"
write_db $::env(CASE_DB)
