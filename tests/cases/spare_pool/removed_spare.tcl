read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# A grid cluster's NAND gate
set spare ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_nand2_1$} [$inst getName]]} {
        set spare $inst
        break
    }
}
if {$spare eq ""} {
    error "no spare NAND gate in a grid cluster"
}
puts "REMOVED [$spare getName]"
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $spare
write_db $::env(CASE_DB)
