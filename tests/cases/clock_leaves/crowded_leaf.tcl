source flow/settings.tcl
source flow/corners.tcl
read_db $::env(LEAF_DB)
set ::clock_tree_built 1
source flow/timing.tcl
source flow/clock_offset.tcl
set block [ord::get_db_block]

# One revision B leaf takes registers from leaves elsewhere until it is one over the revision B fanout
set leaves [revision_b_leaves $revision_b_reach buffers]
set leaf [lindex [dict values $leaves] 0]
$leaf setDoNotTouch 0
foreach inst [$block getInsts] {
    if {[llength [$leaf getITerms]] - 1 > $revision_b_fanout} {
        break
    }
    set pin [$inst findITerm CLK]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [set net [$pin getNet]] eq "NULL"
            || [dict exists $leaves [$net getName]]} {
        continue
    }
    $net setDoNotTouch 0
    $pin disconnect
    $pin connect $leaf
    $net setDoNotTouch 1
}
$leaf setDoNotTouch 1
puts "CROWDED [$leaf getName]"
write_db $::env(CROWDED_DB)
