source flow/lib/platform.tcl
source scripts/kit_views.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set name flat_timing_${mode}_$corner

proc fail {message} {
  global name
  puts "FAIL $name: $message"
  exit 1
}

if {![dict exists $corners $corner]} {
  fail "no corner $corner in flow/lib/platform.tcl"
}
foreach variable {NODELET_NETLIST TILE_NETLIST NODELET_SPEF TILE_SPEF} {
  if {![file exists $::env($variable)]} {
    fail "$variable: $::env($variable) does not exist"
  }
}
set sdc_files [list constraints/tile/$mode.sdc constraints/tile/budgets.sdc]
if {[info exists ::env(SDC_FILES)]} {
  set sdc_files $::env(SDC_FILES)
}

lassign [dict get $corners $corner] kit_corner
# the platform's message suppressions are written for openroad; these are the same two in sta
suppress_msg 1212 1111

# The kit's clock gate has a condition on its falling clock arc that drops the clock behind every gate
# held open by scan_en, so in shift the gated registers went untimed and the port budgets counted from
# the ungated ones alone. The sequential libraries are read from a copy without that condition, as in
# sign-off's timing and the mode sessions of the views.
set mended_gates 0
proc read_cell_liberty {lib} {
  global mended_gates
  if {[string match *_SEQ_* [file tail $lib]]} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count} {
      incr mended_gates $count
      set channel [file tempfile copy [file tail $lib]]
      puts -nonewline $channel $text
      close $channel
      read_liberty $copy
      file delete $copy
      return
    }
  }
  read_liberty $lib
}

if {[catch {
  set flavours {}
  set memories {}
  foreach level {nodelet tile} {
    lappend flavours {*}[setting $level synth_flavours]
    lappend memories {*}[setting $level kit_macros]
  }
  foreach lib [cell_libs $kit_corner [lsort -unique $flavours]] {
    read_cell_liberty $lib
  }
  foreach memory [lsort -unique $memories] {
    read_liberty $lib_dir/$memory.lib
  }
} message]} {
  fail $message
}

# both netlists, linked as one hierarchy
read_verilog $::env(NODELET_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design tile
set nodelets [get_cells -filter "ref_name == nodelet" *]
if {[llength $nodelets] == 0} {
  fail "the tile netlist places no nodelet"
}
if {$mended_gates == 0 && [llength [get_cells -hierarchical -filter "ref_name =~ ICG*" *]]} {
  fail "no clock gate of the kit's libraries was mended, so gated registers would go untimed in shift"
}

proc read_parasitics {} {
  global nodelets
  read_spef $::env(TILE_SPEF)
  foreach instance $nodelets {
    read_spef -path [get_full_name $instance] $::env(NODELET_SPEF)
  }
}

# The parasitics are read before the constraints, so that the port budgets count from the real clock
# arrivals, and again after them, because a load set later is timed wrongly until they are.
set ::clock_tree_built 1
read_parasitics

# The tile's sign-off reads each nodelet as a macro, so the tile's port budgets count from the mean
# clock arrival at the top's own registers. While the constraints are read, the register query behind
# that mean is held to those registers, without the nodelets' registers and the memories. Counted over
# every register, the reference fell by 19 ps at FF in shift and net_in_init missed hold by 10.2 ps.
set top_registers {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni [concat nodelet $memories]} {
    dict set top_registers [get_full_name $cell] 1
  }
}
rename sta::all_registers sta::all_design_registers
proc sta::all_registers {args} {
  lmap pin [all_design_registers {*}$args] {
    if {![dict exists $::top_registers [get_full_name [$pin instance]]]} {
      continue
    }
    set pin
  }
}
foreach file $sdc_files {
  read_sdc $file
}
rename sta::all_registers {}
rename sta::all_design_registers sta::all_registers

set_propagated_clock [all_clocks]
read_parasitics

# at most one driver in a thousand without parasitics
if {[catch {unannotated_drivers} unannotated]} {
  fail $unannotated
}
set drivers [llength [get_nets -hierarchical *]]
puts "parasitics: $unannotated of $drivers nets unannotated"
if {$unannotated > 0.001 * $drivers} {
  fail "$unannotated of $drivers nets have no parasitics"
}

set reports $::env(REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${mode}_${corner}_hold.rpt

set failed {}
foreach {check side} {setup max hold min} {
  sta::with_output_to_variable text "report_worst_slack -$side -digits 2"
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    fail "no $check slack in the report: [string trim $text]"
  }
  puts [format "FIGURE %s_%s_ps %.2f" $name $check $slack]
  if {$slack < 0} {
    lappend failed "$check slack $slack ps"
  }
}
if {[llength $failed]} {
  fail "[join $failed {, }] in $mode at $corner"
}
puts "PASS $name: setup and hold met in $mode at $corner across [llength $nodelets] nodelets and the top"
