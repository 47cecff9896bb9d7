# The 150 MHz speed grade, functional mode: the core clock at 6.667 ns, everything else as at 115 MHz
set clk_period_ns 6.667
source constraints/func.sdc
