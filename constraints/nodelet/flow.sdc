create_clock -name clk -period 1111 [get_ports clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# test_mode and scan_en stay free in the flow, so both clocks reach every register through the clock
# multiplexer and shift paths behind clock gates get hold repair. The multiplexer passes one clock at a
# time, so the two clocks are never timed against each other.
set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

set data_clock clk
set scan_clock scan_clk

# test_mode and scan_en change only while every clock has been held low for 20 ns and stay so for 20 ns
# after (the clock switching rule, asserted by the scan simulation), so the flow does not time their
# setup; hold stays timed. The sign-off modes hold both by case analysis. Timed at the 250 ps outside of
# the budgets, the scan-enable tree to 5,710 pins missed by 10.5 ps at global route and held up repair.
set_false_path -setup -from [get_ports {test_mode scan_en}]
