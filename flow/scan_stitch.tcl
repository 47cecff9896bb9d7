source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

source flow/libraries.tcl
read_db $flow_dir/spare_pool.odb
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

# A register without a reset has its reset pin on a tie-high cell
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tiehi* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return [expr {[llength [$net getBTerms]] == 0 || [lsearch -exact {rst_n hresetn} [[lindex [$net getBTerms] 0] getName]] >= 0}]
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

# CHAIN ENDS
# The last register drives scan_out in functional mode too, so it must be reset, to keep the port known after reset,
# and must not be a synchronizer's first stage. The reset register nearest the end, in any chain of the same clock,
# takes the last place.
proc can_end {inst pattern} {
    return [expr {![string match $pattern [$inst getName]] && ![string match spare_* [$inst getName]] && [has_reset $inst]}]
}
set ends {}
for {set index 0} {$index < [llength $chains] / 2} {incr index} {
    set port [lindex $chains [expr {2 * $index}]]
    set chain [lindex $chains [expr {2 * $index + 1}]]
    if {[can_end [lindex $chain end] $synchronizer_first_stage]} {
        lappend ends [lindex $chain end]
        continue
    }
    lassign [[lindex $chain end] getLocation] end_x end_y
    set best {}
    set best_distance {}
    foreach {other_port other_chain} $chains {
        if {$other_port ne $port} {
            continue
        }
        foreach inst $other_chain {
            if {$inst in $ends || ![can_end $inst $synchronizer_first_stage]} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$best eq {} || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} {
        error "no reset register on $port can end chain $index"
    }
    set rebuilt {}
    foreach {other_port other_chain} $chains {
        set position [lsearch -exact $other_chain $best]
        if {$position >= 0} {
            set other_chain [lreplace $other_chain $position $position]
        }
        lappend rebuilt $other_port $other_chain
    }
    set chains $rebuilt
    set chain [lindex $chains [expr {2 * $index + 1}]]
    lappend chain $best
    lset chains [expr {2 * $index + 1}] $chain
    lappend ends $best
}

# STITCH
set tie_masters {sg13g2_tiehi sg13g2_tielo sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set report [open $flow_dir/scan_chains.txt w]
set index 0
foreach {port chain} $chains {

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
