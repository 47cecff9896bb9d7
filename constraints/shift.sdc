# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

# The level's functional core clock period, which the bounds into the core clock domain follow in every mode
if {![info exists clk_period_ns]} {
    set clk_period_ns 8.695
}

# MODE
# Shift mode: scan enable held on
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed, clock gates opened by their test enable
set_case_analysis 1 [get_ports test_mode]
set scan_control_free 0

# The tester's budget is a quarter of the 40 ns shift period at each end
set scan_input_ns 10.0
set scan_output_ns 10.0

source constraints/common.sdc
