# CONSTRAINTS
set mode_sdc {func constraints/func_150.sdc shift constraints/shift_150.sdc}

# CLOCK TREE
# The SRAM read bounds the 6.667 ns cycle: 7.035 ns derated access + 0.30 uncertainty - 6.667 + 0.35 read register
# setup + 0.10 derate on the two branches = 1.12 ns, held at the routed layout as 1.15 ns. The tree aims at 1.25 ns,
# within its 0.10 ns tolerance of that
set sram_clock_offset 1.25
set sram_clock_ahead_min 1.15
set sram_clock_routed_aim 1.15
set sram_clock_trim_floor 1.15       ;# the routed insertion trim keeps the grade's own floor, not the 115 MHz levels' 0.80 ns
set clock_insertion_max 2.5          ;# the grade has no insertion target
set clock_insertion_target none
set tap_setup_margin 0.0             ;# revision C is made on revision A at 115 MHz only
set clock_levels_max 13              ;# five delay cells of the 1.2 ns SRAM offset ahead of the register tree's eight levels

# PLACEMENT
# At 6.667 ns the stall gates that aln_ready drives were placed by the logic that they feed, below the north link
# registers and 40 um aside, and the port path reached 109 um. Pulled within 75 um of the pin, they keep 25 um for the
# router's detours
set port_gate_reach {aln_ready 75.0}

# EXTRACTION
# The placement estimate's via resistances (2 ohm a cut, TopVia1 0.4) stood in the database when the wires were
# extracted, so the flow read wire-heavy paths up to 60 ps better than sign-off does (T1). Each cut takes the
# technology's resistance before extraction, as sign-off's does
set extraction_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
