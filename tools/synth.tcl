lassign $argv view out_dir sdc_file
set sources [lrange $argv 3 end]

set stdcell $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# A level with other SRAM masters or a define of its own names them in SYNTH_MACROS and SYNTH_DEFINES
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists env(SYNTH_MACROS)] && $env(SYNTH_MACROS) ne ""} {
    set macros $env(SYNTH_MACROS)
}

# LIBRARIES
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef -library $stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $sram/lef/$macro.lef
}

# Pads, latches, three-state drivers, delay and scan cells are placed by later steps or never. The 16x drivers are left to repair
set_dont_use -quiet {sg13g2_IOPad*}
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_sdf* sg13g2_buf_16 sg13g2_inv_16 sg13g2_antennanp sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count 4
set_flatten_separator /

# SETTINGS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The hierarchical view keeps every module, only to count cells by unit. The flat view keeps the raw read mux, so that
# its cells carry its name into the layout, which places them in the measurement channel
if {$view eq "units"} {
    set_keep_hierarchy -all
} else {
    set_keep_hierarchy raw_read_mux
}

# DESIGN
set define_options {}
if {[info exists env(SYNTH_DEFINES)]} {
    foreach define $env(SYNTH_DEFINES) {
        lappend define_options -define $define
    }
}
read_rtl -top saltation {*}$define_options $sources
link_design saltation
read_sdc -read_dir /opt/signoff $sdc_file

# The kit's gating cells are instantiated by the clock gate wrapper and stay, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

if {$view eq "units"} {
    synthesize -effort low
    write_netlist $out_dir/synth_units.v
    source [file dirname [info script]]/unit_counts.tcl
    write_unit_counts $out_dir/synth_units.v saltation $out_dir/synth_units.txt
} else {
    synthesize -stages $out_dir/stages
    write_netlist $out_dir/saltation.v
    report_results > $out_dir/synth_results.txt
    report_cell_usage > $out_dir/synth_cells.txt
    report_checks -path_count 20 > $out_dir/synth_checks.txt
}
