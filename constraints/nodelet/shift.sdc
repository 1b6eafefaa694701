create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode: test mode is on, so the clock multiplexer selects scan_clk while scan_en is high
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan flops take their scan input and clock gates are open
set_case_analysis 1 [get_ports scan_en]

set data_clock scan_clk
set scan_clock scan_clk
