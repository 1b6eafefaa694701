create_clock -name clk -period 1111 [get_ports clk]
create_clock -name scan_clk_even -period 5000 -waveform {0 2500} [get_ports scan_clk_even]
create_clock -name scan_clk_odd -period 5000 -waveform {2500 5000} [get_ports scan_clk_odd]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks {scan_clk_even scan_clk_odd}]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk_even scan_clk_odd}]

# test_mode and scan_en stay free in the flow, so the core clock and the shift clocks reach every register
# through the clock multiplexers and shift paths behind clock gates get hold repair. A multiplexer passes
# one clock at a time, so the core clock is never timed against the shift clocks. The two shift clocks
# run together in shift and stay timed against each other.
set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks {scan_clk_even scan_clk_odd}]

# test_mode and scan_en change only while every clock has been held low for 20 ns and stay so for 20 ns
# after (the clock switching rule, asserted by the scan simulation), so the flow does not time their
# setup; hold stays timed. The sign-off modes hold both by case analysis. With two core periods their
# net of 6,700 test enables across the strip still missed by 150 ps and held up repair of 1,022 endpoints.
set_false_path -setup -from [get_ports {test_mode scan_en}]

set network_clock clk
set memory_clocks {clk clk clk clk}
set scan_clocks {scan_clk_even scan_clk_odd scan_clk_even scan_clk_odd scan_clk_even}
