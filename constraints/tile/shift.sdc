create_clock -name scan_clk_even -period 5000 -waveform {0 2500} [get_ports scan_clk_even]
create_clock -name scan_clk_odd -period 5000 -waveform {2500 5000} [get_ports scan_clk_odd]
set_clock_uncertainty -setup 100 [get_clocks {scan_clk_even scan_clk_odd}]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk_even scan_clk_odd}]

# shift mode: test mode is on, so the clock multiplexers select the shift clocks while scan_en is high
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan flops take their scan input and clock gates are open
set_case_analysis 1 [get_ports scan_en]

# The core clock is held low while scan_en is high. The nodelets' views clock their registers from
# both clock pins, so the core clock is tied off to keep it from being timed.
set_case_analysis 0 [get_ports clk]

# the top, u_nodelet0 and u_nodelet2 shift on the even clock, u_nodelet1 and u_nodelet3 on the odd one
set network_clock scan_clk_even
set memory_clocks {scan_clk_even scan_clk_odd scan_clk_even scan_clk_odd}
set scan_clocks {scan_clk_even scan_clk_odd scan_clk_even scan_clk_odd scan_clk_even}
