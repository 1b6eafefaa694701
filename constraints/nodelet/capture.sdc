create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# capture mode: test mode is on, and the clock multiplexer still selects clk because scan_en is low
set_case_analysis 1 [get_ports test_mode]
# capture mode: scan flops take their functional input
set_case_analysis 0 [get_ports scan_en]

set data_clock clk
set scan_clock clk
