source flow/lib/platform.tcl
source scripts/kit_views.tcl
set level $::env(LEVEL)
set out $::env(OUT_DIR)
set name shift_ir_$level

proc fail {message} {
  global name
  puts "FAIL $name: $message"
  exit 1
}

set inputs {DATABASE SPEF}
if {$level eq "tile"} {
  lappend inputs NODELET_VIEW NODELET_POWER
}
foreach variable $inputs {
  if {![file exists $::env($variable)]} {
    fail "$variable: $::env($variable) does not exist"
  }
}
if {![file exists $out/settings.tcl]} {
  fail "$out/settings.tcl does not exist"
}
source $out/settings.tcl

# typical corner, as for the functional drop
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
read_db $::env(DATABASE)
if {[catch {read_kit_views TT $level} message]} {
  fail $message
}
if {$level eq "tile"} {
  read_liberty $::env(NODELET_VIEW)
}
set ::clock_tree_built 1
read_spef $::env(SPEF)
foreach file [list constraints/$level/shift.sdc constraints/$level/budgets.sdc] {
  read_sdc $file
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Every flop output toggles in half of the shift cycles, and so does every output of a memory and of
# a nodelet, whose own flops shift alongside. Inputs are taken as toggling alike. Activity in the
# logic between them is propagated from these.
set shift_clock [lindex [all_clocks] 0]
set clock_name [get_name $shift_clock]
set period [get_property $shift_clock period]
foreach clock [all_clocks] {
  if {[get_property $clock period] != $period} {
    fail "shift clocks of different periods ([get_name $clock])"
  }
}
set_power_activity -input -activity 0.5 -duty 0.5 -clock $shift_clock

# The input activity also lands on tie cell outputs, which never switch. On the tile a low tie that
# holds 130 unused relay inputs along a nodelet's edge was given 55 uW, and its row end read a drop of
# 11.5 mV against 1.4 mV around it.
set tie_outputs {}
foreach cell [get_lib_cells */TIE*] {
  foreach instance [get_cells -quiet -filter "ref_name == [get_name $cell]" *] {
    lappend tie_outputs {*}[get_pins -of_objects $instance -filter "direction == output"]
  }
}
if {[llength $tie_outputs]} {
  set_power_activity -pins $tie_outputs -activity 0 -duty 0 -clock $shift_clock
}
foreach pin $tie_outputs {
  lassign [get_property $pin activity] density
  if {$density != 0} {
    fail "tie output [get_full_name $pin] still toggles ($density a second)"
  }
}
puts "activity: [llength $tie_outputs] tie outputs held"
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend block_masters [[$inst getMaster] getName] [$inst getName]
  }
}
set sources [all_registers -edge_triggered -output_pins]
foreach master [dict keys $block_masters] {
  lappend sources {*}[get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == output"]
}
set_power_activity -pins $sources -activity 0.5 -duty 0.5 -clock $shift_clock
puts [format "activity: %d flop and block outputs at 0.5 a cycle of %s (%.0f ps)" [llength $sources] \
  $clock_name $period]

# Each memory draws the specification's fixed power in every mode, on top of its Liberty view; each
# nodelet draws its own level's shift power.
set fixed_mw 0.0
set counts {}
dict for {master instances} $block_masters {
  if {[dict exists $macro_mw $master]} {
    set power [dict get $macro_mw $master]
  } elseif {$master eq "nodelet"} {
    set channel [open $::env(NODELET_POWER)]
    set power [string trim [read $channel]]
    close $channel
    if {![string is double -strict $power]} {
      fail "$::env(NODELET_POWER) holds no power figure"
    }
  } else {
    fail "no power is given for $master"
  }
  foreach instance $instances {
    set_pdnsim_inst_power -inst $instance -power [expr {$power * 1e-3}]
    set fixed_mw [expr {$fixed_mw + $power}]
  }
  lappend counts [format "%d %s at %.3f mW" [llength $instances] $master $power]
}

sta::with_output_to_variable text "report_power -digits 6"
puts $text
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  fail "report_power gave no total"
}
set cell_mw [expr {$total * 1e3}]
set total_mw [expr {$cell_mw + $fixed_mw}]
puts [format "power: %.3f mW from Liberty and %.3f mW fixed for %s" $cell_mw $fixed_mw [join $counts ", "]]
puts [format "FIGURE shift_power_%s_mw %.3f" $level $total_mw]
set channel [open $out/power_mw w]
puts $channel $total_mw
close $channel

# grid resistance: the platform's, with the extraction rules' values for M8 and M9, which it leaves out
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set failed {}
foreach net_name {VDD VSS} {
  set options [list -net $net_name -voltage_file $out/$net_name.voltage.csv]
  if {$level eq "tile"} {
    lappend options -vsrc $out/$net_name.vsrc
  }
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  file delete $out/$net_name.voltage.csv
  analyze_power_grid {*}$options

  # worst drop over every node that the solver wrote
  set nominal [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set channel [open $out/$net_name.voltage.csv]
  set header [split [gets $channel] ,]
  set column [lsearch -exact $header Voltage]
  if {$column < 0} {
    fail "$out/$net_name.voltage.csv has no Voltage column"
  }
  set worst 0.0
  set rows 0
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] $column]
    set worst [expr {max($worst, abs($nominal - $voltage))}]
    incr rows
  }
  close $channel
  if {!$rows} {
    fail "$out/$net_name.voltage.csv holds no node"
  }
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "FIGURE shift_ir_%s_%s_mv %.3f" $level $net_name [expr {1e3 * $worst}]]
  puts [format "FIGURE shift_ir_%s_%s_pct %.3f" $level $net_name $percent]
  if {$percent > $ir_limit_pct} {
    lappend failed [format "%s %.3f%%" $net_name $percent]
  }
}
if {[llength $failed]} {
  fail "static drop in shift above $ir_limit_pct% of $supply V: [join $failed {, }]"
}
puts "PASS $name: static drop in shift at most $ir_limit_pct% of $supply V on VDD and VSS"
