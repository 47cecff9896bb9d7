set layout $::env(LAYOUT)
set netlist $::env(LAYOUT_NETLIST)

set stdcell_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# LAYOUT
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $stdcell_lef_dir/sg13g2_tech.lef
    read_lef $stdcell_lef_dir/sg13g2_stdcell.lef
    foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        read_lef $sram_lef_dir/$master.lef
    }
    read_def $layout
}

# NETLIST
write_verilog $netlist
