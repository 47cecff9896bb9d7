# CLOCKS
# The level's core clock period: 115 MHz here, unless a speed grade's constraints set it before reading these
if {![info exists clk_period_ns]} {
    set clk_period_ns 8.695
}
create_clock -name clk -period $clk_period_ns [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

# MODE
if {[info exists scan_free] && $scan_free} {
    # The layout flow leaves scan_en and test_mode free, so that shift paths get hold repair. They are then timed like slow scan inputs
    set scan_control_free 1
} else {
    # Functional mode: scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizers in use, no test bypass
    set_case_analysis 0 [get_ports test_mode]
    set scan_control_free 0
}

# Scan ports carry no functional data. At the core clock they get a small budget that keeps the first and last register of each chain near its pins
set scan_input_ns 2.0
set scan_output_ns 2.0

source constraints/common.sdc
