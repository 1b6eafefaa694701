create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode: the clock multiplexers select clk and scan flops take their functional input
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan enable is held low
set_case_analysis 0 [get_ports scan_en]

# The shift clocks are held low outside shift. The nodelets' views clock their registers from both
# clock pins, so the shift clocks are tied off to keep them from being timed.
set_case_analysis 0 [get_ports {scan_clk_even scan_clk_odd}]

set network_clock clk
set memory_clocks {clk clk clk clk}
set scan_clocks {clk clk clk clk clk}
