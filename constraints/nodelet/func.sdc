create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode: the clock multiplexer selects clk and scan flops take their functional input
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan enable is held low
set_case_analysis 0 [get_ports scan_en]

set data_clock clk
set scan_clock clk
