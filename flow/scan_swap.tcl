# SCAN SWAP
# Each register becomes its scan twin. The masters differ in their pins, so the instance is made anew under its own name
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_swap $old_master]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_swap $old_master]] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "FLOORPLAN $swapped registers swapped to scan registers"
