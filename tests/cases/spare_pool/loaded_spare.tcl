read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# The input of a synthesized inverter moved onto the output of a grid cluster's buffer
set spare ""
set load ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$spare eq "" && [regexp {^spare_g\d+_buf_2$} [$inst getName]]} {
        set spare $inst
    }
    if {$load eq "" && [regexp {^_\d+_$} [$inst getName]] && $master eq "sg13g2_inv_1"} {
        set load [$inst findITerm A]
    }
}
if {$spare eq "" || $load eq ""} {
    error "no spare buffer in a grid cluster or no synthesized inverter"
}
$spare setDoNotTouch 0
[$load getInst] setDoNotTouch 0
set net [odb::dbNet_create $block loaded_spare_net]
[$spare findITerm X] connect $net
$load disconnect
$load connect $net
puts "LOADED [$spare getName]"
write_db $::env(CASE_DB)
