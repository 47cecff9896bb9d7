# The 150 MHz speed grade, shift mode: the bounds into the core clock domain follow the grade's 6.667 ns
set clk_period_ns 6.667
source constraints/shift.sdc
