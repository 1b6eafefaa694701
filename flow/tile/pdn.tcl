add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops any drop analysis on this grid; these are
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# rails on M1 and M2, joined by via stacks to the M7 straps, which also cross every nodelet; the
# mesh on M8 and M9 takes the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
foreach layer {M7 M8 M9} {
  dict with straps $layer {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
# The stacks' default V6 arrays stand 34 nm apart, against the deck's 45. Each stack is two cuts wide:
# with as many cuts as the 0.544 um strap holds, every stack left a 0.50 um pad on M3 (14 of the
# layer's 36 nm tracks) at each rail, and a detailed route of the tile kept 47 M3 markers between
# signal wires and those pads. Two cuts leave a 0.11 um pad (3 tracks). By the platform's via
# resistances a stack of two cuts a layer is about 33 ohm; the drop analysis judges the grid.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
# the default via arrays between M8 and M9 break the deck's cut spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# nodelets: their M6 supply straps meet the M7 straps that cross them; the default V6 arrays stand
# closer than the deck's cut spacing
define_pdn_grid -name nodelets -voltage_domains CORE -macro -cells nodelet
add_pdn_connect -grid nodelets -layers {M6 M7} -cut_pitch 0.078

# Overflow macros: M5 straps every 1.08 um meet their M4 supply bars, M6 straps every 2.16 um join those
# to the M7 straps. An overflow macro is 8.4 um wide, so one or two M7 straps cross it; with via stacks
# from its bars to those alone, a nodelet's register-file macro of that width dropped 11.4 mV at 1.5 mW.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
