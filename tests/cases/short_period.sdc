# The functional constraints with the core clock at 400 ps, which no path of the tile meets;
# scripts/flat_timing.tcl must reject it.
source constraints/tile/func.sdc
create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
