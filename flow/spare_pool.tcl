source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

source flow/libraries.tcl
read_db $flow_dir/place_initial.odb
source flow/spare_sites.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
spare_sites_init $block

# NETS THE SPARE FLOPS JOIN
# The reset net of a domain is the one on most of its registers' reset pins, taken before any buffering
proc domain_reset {pattern} {
    set counts {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]] || [set pin [$inst findITerm RESET_B]] eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        dict incr counts [$net getName]
    }
    if {![dict size $counts]} {
        error "no reset net on $pattern"
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    return [$::block findNet $best]
}
set clock_nets [dict create clk [[$block findBTerm clk] getNet] hclk [[$block findBTerm hclk] getNet]]
set reset_nets {}
foreach {clock pattern} $spare_reset_units {
    dict set reset_nets $clock [domain_reset $pattern]
}
set scan_enable [[$block findBTerm scan_en] getNet]
puts "SPARE reset nets: clk [[dict get $reset_nets clk] getName], hclk [[dict get $reset_nets hclk] getName]"

proc unit_centroid {pattern} {
    set x 0
    set y 0
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [$inst isPlaced]} {
            lassign [$inst getLocation] ix iy
            incr x $ix
            incr y $iy
            incr count
        }
    }
    if {!$count} {
        error "no placed cell matches $pattern"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A spare flop is a link of its clock's chain, fed a constant
proc spare_flop {name clock reset_net group} {
    set flop [spare_cell $name sg13g2_sdfrbp_1]
    [$flop findITerm CLK] connect [dict get $::clock_nets $clock]
    [$flop findITerm SCE] connect $::scan_enable
    [$flop findITerm D] connect [spare_tie_low $group]
    [$flop findITerm RESET_B] connect [expr {$reset_net eq "tied" ? [spare_tie_high $group] : $reset_net}]
    return $flop
}

# GRID CLUSTERS
# Each standard-cell region, a run of rows with the same span, gets clusters at the grid's pitch in both directions
set pitch [expr {int(round($spare_grid_pitch * $dbu))}]
set cluster 0
foreach region [spare_regions $block] {
    lassign $region x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
    set rows [expr {max(1, int(ceil(double($y1 - $y0) / $pitch)))}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + int(($column + 0.5) * ($x1 - $x0) / $columns)}]
            set y [expr {$y0 + int(($row + 0.5) * ($y1 - $y0) / $rows)}]
            set group g$cluster
            spare_target $x $y
            foreach master $spare_cluster_cells {
                set name spare_${group}_[string range $master 7 end]
                if {$master eq "sg13g2_sdfrbp_1"} {
                    set cell [spare_flop $name clk tied $group]
                } else {
                    set cell [spare_cell $name $master]
                    spare_tie_inputs $cell $group
                }
                spare_place $cell $group
            }
            spare_place_ties $group
            incr cluster
        }
    }
}
puts "SPARE $cluster grid clusters at a pitch of $spare_grid_pitch um"

# SITE FLOPS
# Ungated clk leaves in the measurement channel and beside the core access unit, and hclk leaves beside the AHB
# register file. At each site some flops take the domain's reset and some a tie-high
foreach {site clock pattern} $spare_flop_sites {
    lassign [unit_centroid $pattern] x y
    set group flop_$site
    spare_target $x $y
    foreach {kind count} $spare_flop_kinds {
        for {set index 0} {$index < $count} {incr index} {
            set reset [expr {$kind eq "reset" ? [dict get $reset_nets $clock] : "tied"}]
            set flop [spare_flop spare_flop_${site}_${kind}_$index $clock $reset $group]
            spare_place $flop $group
        }
    }
    spare_place_ties $group
}

global_connect
spare_record_write $flow_dir/reports/spare_grid.tsv w
puts "SPARE [spare_count] spare cells and ties placed and fixed"
write_db $flow_dir/spare_pool.odb
write_def $flow_dir/spare_pool.def
