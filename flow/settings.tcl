# LIBRARIES
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
# Sign-off reads the layout with the flow platform's technology and cell LEF, whose via rules differ from the kit's
set platform_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dfrbp_2 sg13g2_sdfrbp_2}   ;# the spare flops' larger size, so no repair sizes them

# FLOORPLAN
set target_utilization 0.52          ;# cells and macros over the core
set frozen_core_rows_sites {427 4380}   ;# 2102.40 x 1614.06 um, from the netlist at RTL freeze
set implementation_allowance 0.08    ;# scan, clock tree and repair on top of the synthesized cells
set aspect_ratio 1.3                 ;# core width over height
set core_margin_x 10.08              ;# die edge to core edge, a whole number of sites
set core_margin_y 11.34              ;# the same in whole rows
set interface_band 80.0              ;# north edge to the top macro row
set measurement_channel 160.0        ;# from the global-route congestion map: 120 um overflowed at the corridor
set reference_channel 120.0
set min_corridor 400.0               ;# narrowest corridor between the macro columns

# MACROS
set macro_halo 10.0
set read_register_rows 4             ;# rows beside each bank's output pins that its read registers may fill
set macro_orientation {u_work R0 u_map0 R0 u_map1 R0 u_raw0 MX u_raw1 MX u_ref2 R0 u_ref3 R0 u_ref0 MX u_ref1 MX}
set macro_rows {
    reference_low {u_ref0 west u_ref1 east}
    reference_high {u_ref2 west u_ref3 east}
    raw {u_raw0 west u_raw1 east}
    top {u_work west u_map0 east_second u_map1 east}
}   ;# south to north, each bank with the core edge that it stands flush with

# PINS
set north_pin_layer Metal4
set west_pin_layer Metal3
set north_pin_file flow/north_pins.txt
set pin_table_file flow/pin_table.txt      ;# release 1.2's pins
set west_pin_groups {
    {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp}
    {hclk hresetn}
    {clk rst_n}
    {test_mode scan_en scan_in* scan_out*}
}
set port_register_rows 9             ;# rows next to a pin that its registers may take
set port_buffer_rows 3               ;# rows under the north pins kept for the port buffers
set port_buffer_strip 5.76          ;# um at the west edge kept for the port buffers
set port_register_reach 60.0         ;# um from the west edge, for the AHB registers
set port_register_spare 0.96         ;# um beside each fixed register, for repair to size it up in place
set bank_write_pins A_DIN*           ;# macro pins whose write registers' AHB-side drivers stand in the corridor
set west_register_ports {ahb_*}
set port_wire_limit 100.0            ;# um of wire from a port pin to its first register, port buffer included
set port_wire_limits {ahb_* 150.0}   ;# the AHB registers fill a strip 60 um wide, a data bit's up to eight rows from its pin
set clock_port_room {40.0 4}         ;# um from the west edge and rows each way kept free at clk and hclk
set port_synchronizers {rst_n {u_core_reset/* u_core_flag/* u_access_reset/*} hresetn {u_fabric_flag/*}}

# GRID
set rail_width 0.44
set topmetal1_width 5.0
set topmetal1_pitch 100.0
set topmetal1_offset 50.0            ;# core edge to the first VDD stripe
set core_metal5_width 2.0
set core_metal5_rows 26              ;# stripe pitch over the logic, even so both nets keep their rails
set macro_metal5_width 2.0
set macro_metal5_pitch 40.0          ;# crosses the pin-side VDD! and the VDDARRAY! stretch in both orientations
set strap_pitch 400.0                ;# the chip's TopMetal2 straps of one net
set strap_width 10.0
set strap_spacing 10.0               ;# from a VDD strap to the VSS strap above it

# ROUTING
set signal_layers Metal1-Metal5
set clock_layers Metal4-Metal5           ;# 0.6 ohm/um against 2.5 on Metal2, so the tree's wire delays follow its lengths

# SCAN
set clk_chains 7
set hclk_chains 1
set scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set synchronizer_first_stage {*/first_stage*}

# PLACEMENT
set placement_density 0.55           ;# 0.62 overflowed the corridor at global route
set port_output_cell sg13g2_dlygate4sd2_1
set port_input_cell sg13g2_dlygate4sd3_1
set delay_input_ports {sig_* aln_* map_*}   ;# the link inputs, whose registers stand at the pins
set tie_fanout 8                     ;# loads of one tie cell, the Liberty fanout limit
set raw_read_mux_cells {u_resampler/u_raw_read_mux/*}
set raw_read_mux_padding 2           ;# free sites beside each mux cell, room for the revision B edge clamp

# SPARE CELLS
# Revision C's metal-only change may use only these masters. A grid cluster holds one of each, its flop on clk
set spare_types {sg13g2_inv_1 sg13g2_inv_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a21o_1
    sg13g2_or2_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_dlygate4sd3_1 sg13g2_sdfrbp_1}
set spare_cluster_cells $spare_types
set spare_grid_pitch 220.0           ;# um in both directions within each standard-cell region
set spare_tie_loads 7                ;# one slot of the fanout limit left on every spare tie
set spare_flop_sites {channel clk u_resampler/u_raw_read_mux/* core clk u_core_access/* ahb hclk u_ahb_slave/*}
set spare_flop_kinds {reset 2 tied 2}
# Beside the tap registers and the AHB register file, the patch that revision B measured, mapped onto the spare
# masters, with the buffers and delay cells of its repair, and half again
set spare_allotments {
    tap u_resampler/tap_samples* 4 {sg13g2_a21o_1 96 sg13g2_nand2_1 89 sg13g2_inv_1 84 sg13g2_o21ai_1 70 sg13g2_a21oi_1 69
        sg13g2_or2_1 16 sg13g2_nor2_1 7 sg13g2_buf_2 42 sg13g2_buf_8 45 sg13g2_dlygate4sd3_1 30}
    ahb u_ahb_slave/* 0 {sg13g2_a21o_1 11 sg13g2_nand2_1 10 sg13g2_inv_1 9 sg13g2_o21ai_1 8 sg13g2_a21oi_1 8 sg13g2_or2_1 2
        sg13g2_nor2_1 1 sg13g2_buf_2 5 sg13g2_buf_8 3 sg13g2_dlygate4sd3_1 3}
}   ;# site, its cells, registers to a group (0: one group at their centroid), masters and counts
set spare_port_margin 40.0           ;# um round the port registers' zones that spares keep clear of
set spare_reset_units {clk u_correlator/* hclk u_ahb_slave/*}   ;# registers whose reset net is the domain's

# CLOCK TREE
set clock_leaf_fanout 8              ;# the Liberty fanout limit, clock nets included
set clock_leaf_cell sg13g2_buf_8
set clock_domain_levels 3            ;# levels below a clock gate; larger domains get a copy of their gate
set clock_branch_cell sg13g2_buf_16
set clock_top_fanout 1               ;# branches on one top buffer at the clock port; 3 left the mean insertion at 1.807 ns (R33), 1 at 1.659 (R34)
set clock_keyed_levels 2             ;# levels that keep to one band between macro rows
set clock_leaf_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_branch_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# the leaves' parents
set clock_upper_sizes {sg13g2_buf_8 sg13g2_buf_16}
set clock_sizing_rounds 4
set clock_sizing_tolerance 0.03      ;# ns at the slow corner, a child against its siblings' mean
set clock_balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_balance_rounds 4            ;# at each level
set clock_balance_tolerance 0.03     ;# ns at the slow corner, siblings against the latest
set clock_padding_tolerance 0.03     ;# a branch this much earlier than the latest register gets padded
set clock_padding_height 4           ;# lowest height padded: the nets above a domain's leaves' parents
set clock_trim_height 5              ;# lowest height balanced again on the extracted wires: the domains and above
set clock_max_skew 0.10
set clock_sink_slew 0.20              ;# slow corner; the clock check allows 150 ps at the typical one
set sram_clock_offset 0.65           ;# SRAM clock pins ahead of the register leaves at the tree, slow corner
set sram_clock_tolerance 0.10
set sram_clock_ahead_min 0.63         ;# ns at the slow corner, the clock figures' floor for every SRAM clock pin
set sram_clock_routed_aim 0.85       ;# ns, mean offset on the extracted wires that the trim keeps, for the data inputs' hold
set clock_levels_max 10             ;# buffers, delay cells and gates from the clock port to a clk register
set clock_insertion_max 1.79         ;# ns, clk register mean at the slow corner, within the clock target of 1.8 ns
set clock_insertion_target 1.8      ;# ns, clk register mean at the slow corner, judged by the clock figures
set sram_clock_aim 0.03              ;# delay is added to the SRAM tree while it is this much too early
set register_delay_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}   ;# ahead of the register tree's top buffers, about 0.1 pF
set sram_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2}
set revision_b_fanout 6              ;# two free slots on the leaves where revision B adds a flop
set revision_b_reach 50.0            ;# around the raw read mux cells, in um
set revision_b_margin 100.0          ;# later repairs move registers that far
set revision_b_hclk_cells {u_ahb_slave/*}
set tree_fanout 8                    ;# scan_en and reset trees
set fanout_tree_cells {sg13g2_buf_4 sg13g2_buf_16}  ;# leaves, then the levels above, whose nets span the die

# TIMING REPAIR
set repair_max_transition 0.90      ;# ns, the repairs' aim on every net, under the constraints' 1.0 ns
set tree_setup_margin 0.30           ;# global routing reads setup worse than the placement estimate
set hold_margin 0.05                 ;# register inputs
set sram_hold_margin 0.01            ;# SRAM inputs; at 0.10 (R23) 583 data inputs took hold cells, at 0.05 (R52) 528, at 0.03 (R56) 462, at 0.02 (R57) 438
set hold_uncertainty 0.05            ;# the constraints' hold uncertainty of clk
set hold_final_margin 0.0            ;# the last hold repair, port paths included
set hold_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set tap_register_pins {u_resampler/tap_samples*/D}
set tap_setup_margin 3.05            ;# ns on the paths into them: revision B's cost there (2.78, R58 to E8) and the spare sites' detour

# GLOBAL ROUTE
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set revc_route_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}   ;# revision C, with every other wire in place
set revc_route_options {}             ;# more options of the revision C route
set side_strip_layers {Metal1 Metal2 Metal3 Metal4}
set route_setup_margin 0.05
set surplus_hold_growth 1.0          ;# ns of fast-corner hold shortfall that the surplus removal may add, a few delay cells
set eco_buffer_cell sg13g2_buf_8      ;# last slew and load violations after detailed routing
set eco_sram_slew_aim 0.48           ;# ns at SRAM inputs, against the kit's 0.60
set route_limit_margin 30            ;# percent of slew and load limits kept at global route
set route_gate_overflow 700          ;# tracks over the adjusted capacity; at 608 (R10) the tightest area held 95% of what detailed routing can fill
set route_gate_setup -0.20           ;# worst setup slack at global route that detailed routing may start from

# ANTENNAS
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10

# DETAILED ROUTE AND FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set bottom_routing_layer Metal1
set top_routing_layer Metal5
set antenna_rounds 3
set route_repair_rounds 3

# EXTRACTION
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 typical 1.00 fast 0.88}   ;# the rules are nominal; the corners take their capacitance up and down

# VIEWS
set corner_libraries {slow {slow_1p08V_125C slow_1p08V_125C} typical {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}}   ;# cells, SRAMs

# LEVEL
# Each mode's constraints. A speed grade's own settings, named by LEVEL_SETTINGS, are read last and override
set mode_sdc {func constraints/func.sdc shift constraints/shift.sdc}
if {[info exists ::env(RESPIN)] && $::env(RESPIN) eq "1"} {
    source flow/settings_respin.tcl
}
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
