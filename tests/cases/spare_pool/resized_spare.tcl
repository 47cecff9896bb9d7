read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# A grid cluster's inverter, one drive up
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
$spare setDoNotTouch 0
if {![$spare swapMaster [[ord::get_db] findMaster sg13g2_inv_2]]} {
    error "[$spare getName] cannot take sg13g2_inv_2"
}
puts "RESIZED [$spare getName]"
write_db $::env(CASE_DB)
