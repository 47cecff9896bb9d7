# LIBRARIES
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
# Sign-off reads the layout with the flow platform's technology and cell LEF, whose via rules differ from the kit's
set platform_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dfrbp_2}

# FLOORPLAN
set target_utilization 0.52          ;# cells and macros over the core
set implementation_allowance 0.08    ;# scan, clock tree and repair on top of the synthesized cells
set aspect_ratio 1.3                 ;# core width over height
set core_margin_x 10.08              ;# die edge to core edge, a whole number of sites
set core_margin_y 11.34              ;# the same in whole rows
set interface_band 80.0              ;# north edge to the top macro row
set measurement_channel 120.0
set reference_channel 120.0
set min_corridor 400.0               ;# narrowest corridor between the macro columns

# MACROS
set macro_halo 10.0
set read_register_rows 4             ;# rows beside each bank's output pins that its read registers may fill
set macro_orientation {u_work R0 u_map0 R0 u_map1 R0 u_raw0 MX u_raw1 MX u_ref2 R0 u_ref3 R0 u_ref0 MX u_ref1 MX}

# PINS
set north_pin_layer Metal4
set west_pin_layer Metal3
set north_pin_file flow/north_pins.txt
set west_pin_groups {
    {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp}
    {hclk hresetn}
    {clk rst_n}
    {test_mode scan_en scan_in* scan_out*}
}

# GRID
set rail_width 0.44
set topmetal1_width 5.0
set topmetal1_pitch 100.0
set macro_metal5_width 2.0
set macro_metal5_pitch 40.0          ;# crosses the pin-side VDD! and the VDDARRAY! stretch in both orientations

# ROUTING
set signal_layers Metal1-Metal5

# SCAN
set clk_chains 7
set hclk_chains 1
set scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set synchronizer_first_stage {*/first_stage*}

# PLACEMENT
set placement_density 0.62
set raw_read_mux_cells {u_resampler/u_raw_read_mux/*}
set raw_read_mux_padding 2           ;# free sites beside each mux cell, room for the revision B edge clamp
