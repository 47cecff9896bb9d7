# CONSTRAINTS
set mode_sdc {func constraints/func_150.sdc shift constraints/shift_150.sdc}

# CLOCK TREE
# The SRAM read bounds the 6.667 ns cycle: 7.035 ns derated access + 0.30 uncertainty - 6.667 + 0.35 read register
# setup + 0.10 derate on the two branches = 1.12 ns, so at least 1.15 ns at the routed layout. The routed offset came
# out 0.17 ns under the tree's (1.20 to 1.03 ns, grade run 1), so the tree aims at 1.40 ns
set sram_clock_offset 1.40
set sram_clock_ahead_min 1.15
