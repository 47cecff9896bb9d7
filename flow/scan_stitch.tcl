source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

source flow/libraries.tcl
read_db $flow_dir/place_initial.odb
set block [ord::get_db_block]

# CLOCK DOMAINS
# A register's clock is traced back through clock gates, buffers and inverters to its port
proc clock_port {net} {
    if {[llength [$net getBTerms]] > 0} {
        return [[lindex [$net getBTerms] 0] getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set input [expr {[string match sg13g2_slgcp* [$master getName]] ? "CLK" : "A"}]
        set upstream [[$iterm getInst] findITerm $input]
        if {$upstream eq "NULL" || [$upstream getNet] eq "NULL"} {
            return ""
        }
        return [clock_port [$upstream getNet]]
    }
    return ""
}

set scan_masters [dict values $scan_swap]
set registers {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $registers $port]} {
        error "register [$inst getName] is clocked from '$port'"
    }
    dict lappend registers $port $inst
}

# CHAIN ORDER
# Registers are taken in a snake over horizontal bands, and each domain's snake is cut into equal chains
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / 28}]
proc snake {registers band_height} {
    set keyed {}
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set chains {}
foreach {port count} [list clk $clk_chains hclk $hclk_chains] {
    set ordered [snake [dict get $registers $port] $band_height]
    set length [expr {int(ceil(double([llength $ordered]) / $count))}]
    for {set part 0} {$part < $count} {incr part} {
        lappend chains $port [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    }
}

# STITCH
set tie_masters {sg13g2_tiehi sg13g2_tielo sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set report [open $flow_dir/scan_chains.txt w]
set index 0
foreach {port chain} $chains {
    # No chain may end on a synchronizer's first stage, whose output the last shift would carry straight to a port
    while {[string match $synchronizer_first_stage [[lindex $chain end] getName]]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm Q] connect $net
        }
    }

    # The output's constant driver goes, and the last register drives the port
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [[$driver getMaster] getName] in $tie_masters && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }

    puts $report [format "%d %s %d %s %s" $index $port [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts [format "SCAN chain %d on %s: %d registers, %s to %s" $index $port [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

write_db $flow_dir/scan.odb
write_def $flow_dir/scan.def
