# NAMES THAT THE FLOW GIVES
# The last part of an instance name, against the step that made it. Cells that repairs add inside the kept raw read
# mux carry its path in front. Timing-driven global placement names its buffers as the later repairs name theirs when
# they rebuffer a net, so one class holds them all. Spares keep their names when a metal-only change uses them
set families {
    {^spare_tie_}                           {spare ties}
    {^spare_}                               {spare cells}
    {^clkbuf_}                              {clock tree}
    {^clock_split_\d+$}                     {clock tree}
    {^sram_clock_(root|delay_\d+)$}         {clock tree}
    {^clk_tree_(\d+_\d+|root)$}             {clock tree}
    {^clk_balance_\d+$}                     {clock tree}
    {^clk_offset_\d+$}                      {clock tree}
    {^u_cell_copy_\d+$}                     {clock tree}
    {^reset_tree_\d+_(\d+_\d+|top)$}        {reset trees}
    {^scan_en_tree_(\d+_\d+|top)$}          {scan_en tree}
    {^(input|output)\d+$}                   {port buffers}
    {^hold\d+$}                             {hold repair}
    {^(fanout|load_slew|max_cap|wire)\d+$}  {slew and load repair}
    {^eco_(load|drive)}                     {slew and load repair}
    {^(rebuffer|split|remap)\d+$}           {rebuffering and setup repair}
    {^revb_(patch_\d+|_\d+_)$}              {ECO patch}
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc family {name} {
    set leaf [lindex [split $name /] end]
    foreach {pattern family} $::families {
        if {[regexp $pattern $leaf]} {
            return $family
        }
    }
    return ""
}

proc expand {module prefix} {
    set cells {}
    foreach {type instance} [dict get $::modules $module] {
        if {[dict exists $::modules $type]} {
            set cells [concat $cells [expand $type $prefix$instance/]]
        } else {
            lappend cells $prefix$instance $type
        }
    }
    return $cells
}

# SYNTHESIZED CELLS
# Instances of the kept modules are counted under their hierarchical names, as the layout holds them. An ECO's
# layout gives two netlists: the one its base was built from, and the patched one for its new registers
set synthesized {}
foreach source $netlist {
    set channel [open $source]
    set text [read $channel]
    close $channel
    set modules {}
    foreach {body name} [regexp -all -inline {(?n)^module (\S+?)\s*\((?:.|\n)*?^endmodule} $text] {
        set instances {}
        foreach {line type instance} [regexp -all -inline {(?n)^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $body] {
            if {$type ni {module input output inout wire assign}} {
                lappend instances $type [plain $instance]
            }
        }
        dict set modules $name $instances
    }
    set top [$block getName]
    if {![dict exists $modules $top]} {
        error "$source has no module $top"
    }
    foreach {name type} [expand $top ""] {
        if {![string match RM_IHPSG13_* $type] && ![dict exists $synthesized $name]} {
            dict set synthesized $name $type
        }
    }
}

# TREES
# Buffers, inverters and delay cells reached from a root through cells of the same kinds, and the clock gates on
# the way. Inverters on a reset that is used synchronously already belong to its logic, so reset trees follow
# buffers and the delay cells of hold repair only
proc tree_cells {roots kinds} {
    set cells {}
    set gates {}
    set pending $roots
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp "^sg13g2_($kinds)\[_0-9\]" $master]} {
                set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
            } elseif {$kinds ne "buf" && [string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
                lappend gates [plain [$inst getName]]
            } else {
                continue
            }
            if {[$output getNet] ne "NULL" && [plain [$inst getName]] ni $cells} {
                lappend cells [plain [$inst getName]]
                lappend pending [$output getNet]
            }
        }
    }
    return [list $cells $gates]
}

set position {}
foreach clock {clk hclk} {
    lassign [tree_cells [list [[$block findBTerm $clock] getNet]] buf|inv|dlygate] cells gates
    foreach name $cells {
        dict set position $name "clock tree, $clock"
    }
    foreach name $gates {
        dict set position $name "clock gates, $clock"
    }
}
foreach name [lindex [tree_cells [list [[$block findBTerm scan_en] getNet]] buf|inv] 0] {
    dict set position $name "scan_en tree"
}

# Reset roots: both reset ports and the scan bypass behind each reset synchronizer. Synthesis maps the bypass to a
# mux, or to an and-or-invert gate on test_mode where the reset is used inverted
proc bypass_gate {inst iterm} {
    if {[[$iterm getMTerm] getName] in {X Y}} {
        return 0
    }
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [set net [$input getNet]] eq "NULL"} {
            continue
        }
        # The port may come through its input buffer and repair buffers or inverters
        while {![llength [$net getBTerms]]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        foreach port [$net getBTerms] {
            if {[$port getName] eq "test_mode"} {
                return 1
            }
        }
    }
    return 0
}

set reset_roots [list [[$block findBTerm rst_n] getNet] [[$block findBTerm hresetn] getNet]]
set names [lmap inst [$block getInsts] { plain [$inst getName] }]
foreach synchronizer {u_core_reset u_access_reset} {
    set stage [lsearch -inline -glob $names $synchronizer/second_stage*]
    if {$stage eq ""} {
        error "no second stage of $synchronizer"
    }
    # Repair may have buffered the stage's output ahead of the mux
    set muxes 0
    set pending [list [[[$block findInst [string map {/ \\/} $stage]] findITerm Q] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[bypass_gate $inst $iterm]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend reset_roots [$output getNet]
                    }
                }
                incr muxes
            } elseif {[string match sg13g2_buf_* $master] && [[$iterm getMTerm] getName] eq "A"} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    if {$muxes == 0} {
        error "no scan bypass behind $synchronizer"
    }
}
foreach name [lindex [tree_cells $reset_roots buf|dlygate] 0] {
    if {![dict exists $position $name]} {
        dict set position $name "reset trees"
    }
}

# CLASS OF A PLACED CELL
# Spares are known by their names, tie cells, diodes, taps and decaps by their master, tree cells by where they
# stand, and the rest by the name of the step that made them. The maker is empty for a name that no step gives
proc cell_class {name cell} {
    if {[dict exists $::synthesized $name]} {
        set maker synthesis
    } else {
        set maker [family $name]
    }
    if {$maker in {"spare cells" "spare ties"}} {
        set class $maker
    } elseif {[string match sg13g2_tie* $cell]} {
        set class "tie cells"
    } elseif {[string match sg13g2_antenna* $cell]} {
        set class "antenna diodes"
    } elseif {[regexp {^sg13g2_(decap|tap)} $cell]} {
        set class "tap and decap cells"
    } elseif {$maker eq ""} {
        set class unclassified
    } elseif {$maker eq "port buffers"} {
        set class $maker
    } elseif {[dict exists $::position $name]} {
        set class [dict get $::position $name]
    } elseif {$maker in {"clock tree" "scan_en tree"}} {
        # Named as a tree cell but not on its tree
        set class unclassified
    } elseif {$maker ne "synthesis"} {
        set class $maker
    } elseif {[regexp {^sg13g2_s?df} $cell]} {
        set class registers
    } elseif {$cell ne [dict get $::synthesized $name]} {
        set class "logic from synthesis, resized"
    } else {
        set class "logic from synthesis"
    }
    return [list $class $maker]
}
