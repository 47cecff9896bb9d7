# EXTRACTION
# Every level extracts with the technology's cut resistances, as the grade has since G16 (T1: the placement
# estimate's 2 ohm a cut read wire-heavy paths up to 60 ps better than sign-off)
set extraction_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# CLOCK TREE
# The routed register mean is judged on the corrected extraction, with 10 ps kept under the 1.8 ns target, since
# sign-off read R66 7 ps under the flow. Above it the routed trim speeds up the delay cells over the register tree's
# top buffers, while the SRAM clock pins keep the trim floor of lead
set clock_insertion_max 1.79
set clock_trim_ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8}
set sram_clock_trim_floor 0.80       ;# ns, SRAM mean lead that the trim keeps, for the data inputs' hold

# TIMING REPAIR
# With the technology's vias the flow reads hold at the SRAM data inputs within 8 ps of sign-off (R62, worst of 874
# endpoints); a reserve of the same size is kept. The register inputs' margin had covered the flow's 30 ps of
# optimism on the estimate's vias; 40 ps are left
set sram_hold_margin 0.015
set hold_margin 0.04
# The last hold repair, with the port nets free, also pads every end that meets hold narrowly unless its margin is
# just under zero. In the derivative that put a hold cell on 39 output ports' wires (R69). Ends under zero are
# still repaired
set hold_final_margin -0.001

# SPARE POOL
# Revision C's CTRL.EDGE_CLAMP write reads ahb_hwdata[1] in the first of three nand2 gates (C8) and keeps the bit in an
# ahb site flop, and the bit's read into HRDATA[1] joins the strip's decode in a nand2 and an or2. Those gates and a
# reserve of two nand2, an a21o and an inverter stand 66 um from the pin, where the bit's own first gates end, so that
# its port wire stays near revision A's 74 um against the limit of 150 um
set spare_port_allotments {
    ctrl ahb_hwdata[1] 66.0 {sg13g2_nand2_1 6 sg13g2_or2_1 1 sg13g2_a21o_1 1 sg13g2_inv_1 1}
}   ;# site, the input whose first gate the change takes, um from its pin, masters and counts
set spare_keepout_margin 1.0         ;# um round each spare in a port zone closed to other nets' Metal1 and Metal2 wires
set spare_keepout_clearance 0.5      ;# um round each pin shape, left open for the wires of that pin
