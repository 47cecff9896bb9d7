# CLOCK ARRIVALS
# Mean arrival at the register leaves against each SRAM clock pin, midway between early and late, at one corner.
# The register mean is the one that the port budgets count from, so macros and clock gates are left out
proc sram_clock_offsets {scene} {
    set registers [mean_clock_arrival clk $scene]
    set offsets {}
    foreach pin [get_pins -hierarchical */u_macro/A_CLK] {
        with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clk arrival at [get_full_name $pin]"
        }
        dict set offsets [get_full_name $pin] [expr {$registers - ($early + $late) / 2}]
    }
    return [list $registers $offsets]
}

# Spread of the register leaves of one clock, midway between early and late
proc register_clock_spread {clock scene} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2}]
        }
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# REVISION B LEAVES
# The clock leaves of the clk registers within reach of the raw read mux, and of the hclk registers of the AHB
# register file, by net name. With buffers, a clk leaf counts where its buffer stands within reach instead
proc revision_b_box {reach} {
    set block [ord::get_db_block]
    set mux_x {}
    set mux_y {}
    foreach inst [get_cells $::raw_read_mux_cells] {
        set box [[sta::sta_to_db_inst $inst] getBBox]
        lappend mux_x [$box xMin] [$box xMax]
        lappend mux_y [$box yMin] [$box yMax]
    }
    set reach [expr {int($reach * [$block getDbUnitsPerMicron])}]
    return [odb::Rect [expr {[tcl::mathfunc::min {*}$mux_x] - $reach}] [expr {[tcl::mathfunc::min {*}$mux_y] - $reach}] \
        [expr {[tcl::mathfunc::max {*}$mux_x] + $reach}] [expr {[tcl::mathfunc::max {*}$mux_y] + $reach}]]
}

proc revision_b_leaves {reach {by registers}} {
    set box [revision_b_box $reach]
    set leaves {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set leaf [[$inst findITerm CLK] getNet]
        set place $inst
        if {$by eq "buffers"} {
            set place [[$leaf getFirstOutput] getInst]
        }
        lassign [$place getLocation] x y
        if {[$box intersects [odb::Point $x $y]]} {
            dict set leaves [$leaf getName] $leaf
        }
    }
    foreach pin [all_registers -clock hclk -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[string match $::revision_b_hclk_cells [string map {\\ {}} [$inst getName]]]} {
            set leaf [[$inst findITerm CLK] getNet]
            dict set leaves [$leaf getName] $leaf
        }
    }
    return $leaves
}

# HOLD REPAIR
# Bank inputs can keep a hold margin of their own, given as uncertainty at the bank clock pins for the repair alone.
# Their hold is what detailed routing and extraction take back most: the worst final hold at R19 was wdata into a
# bank, at +0.004 ns. Hold cells are delay cells: with the small buffers as well the repair added 1,122 cells, with
# delay cells alone 619 (R30, R31). A bank's data hold time rises as the edge into it gets sharper
#
# Port paths are held while the rest is repaired with the flow's margin, and are then repaired to the constraints'
# hold alone: the port's buffer leaves them about 0.1 ns, and a second cell behind it breaks the port path's
# one-buffer rule (R45: 63 sig_data inputs; R47: 26 map_data outputs, each from a domain a few tens of ps off the
# mean that the port budgets count from). Repaired the other way round, every other path took its cells in two
# steps, and R51 had 659 hold cells
proc port_path_nets {} {
    set nets {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lappend nets $net
        foreach pin [$net getITerms] {
            foreach other [[$pin getInst] getITerms] {
                if {$other ne $pin && [[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"
                        && [$other getIoType] ne [$pin getIoType]} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return [lsort -unique $nets]
}

proc repair_hold {} {
    set bank_clocks [get_pins -hierarchical */u_macro/A_CLK]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin - $::hold_margin}] $bank_clocks
    set_dont_use $::hold_dont_use
    set held {}
    foreach net [port_path_nets] {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_timing -hold -hold_margin $::hold_margin
    foreach net $held {
        $net setDoNotTouch 0
    }
    repair_timing -hold -hold_margin $::hold_final_margin
    unset_dont_use $::hold_dont_use
    set_dont_use $::dont_use_cells
    unset_clock_uncertainty -hold $bank_clocks
}
