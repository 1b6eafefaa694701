create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# capture mode: test mode is on, and the clock multiplexers still select clk because scan_en is low
set_case_analysis 1 [get_ports test_mode]
# capture mode: scan flops take their functional input
set_case_analysis 0 [get_ports scan_en]

# The shift clocks are held low outside shift. The nodelets' views clock their registers from both
# clock pins, so the shift clocks are tied off to keep them from being timed.
set_case_analysis 0 [get_ports {scan_clk_even scan_clk_odd}]

set network_clock clk
set memory_clocks {clk clk clk clk}
set scan_clocks {clk clk clk clk clk}
