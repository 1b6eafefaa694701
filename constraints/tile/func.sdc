create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode: the clock multiplexers select clk and scan flops take their functional input
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan enable is held low
set_case_analysis 0 [get_ports scan_en]

set network_clock clk
set memory_clocks {clk clk clk clk}
set scan_clocks {clk clk clk clk clk}
