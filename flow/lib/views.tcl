source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(OUT_DIR)
file mkdir $out
set_thread_count $::env(THREADS)
read_db $::env(IN)

# abstract, in a session of its own
set view $::env(VIEW)
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef.tmp

  # The drop analysis of the level above feeds a block's current in at the middle of each of its supply
  # pin shapes. Each supply strap is written as pieces one pitch of the straps beneath it long, where
  # those straps take the current from it, so that the current is spread along the strap as it is in
  # the block.
  set pin_layer [lindex [dict keys $straps] end]
  set piece [dict get $straps [lindex [dict keys $straps] end-1] pitch]
  set source [open $out/$top.lef.tmp]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  set channel [open $out/$top.lef.tmp w]
  set supply 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
      set supply 0
    }
    if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set supply 1
    }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {!$supply || $layer ne $pin_layer ||
        ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      puts $channel $line
      continue
    }
    set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
    lassign [expr {$along_x ? [list $x1 $x2] : [list $y1 $y2]}] from to
    set cuts [list $from]
    for {set step [expr {int(floor($from / $piece)) + 1}]} {$step * $piece < $to - 1e-3} {incr step} {
      lappend cuts [format %.3f [expr {$step * $piece}]]
    }
    lappend cuts $to
    foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
      if {$along_x} {
        puts $channel "${indent}RECT  $start $y1 $end $y2 ;"
      } else {
        puts $channel "${indent}RECT  $x1 $start $x2 $end ;"
      }
    }
  }
  close $channel
  file rename -force $out/$top.lef.tmp $out/$top.lef
  exit
}

# netlist and parasitics of the routed level; the kit has one set of extraction rules for all corners
if {$view eq "netlist"} {
  write_verilog -remove_cells {FILLER* TAPCELL*} $out/$top.v.tmp
  file rename -force $out/$top.v.tmp $out/$top.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$top.spef.tmp
  file rename -force $out/$top.spef.tmp $out/$top.spef
  exit
}

# Each Liberty view is written with its corner alone loaded, because with several corners the fast
# view takes the slow clock-to-output and hides hold misses at the level above. The typical view
# serves power analysis, which the flow's corners leave out. The constraints of a mode are resolved
# with the slow and the fast corner loaded, so that each port budget counts from a register near the
# mean clock arrival at both, as sign-off measures it at each corner.
set modes {func shift capture}
set view_corners [expr {$view in $modes ? [dict keys $corners] : [list $view]}]
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
if {[llength $view_corners] > 1} {
  define_corners {*}$view_corners
}

# The kit's clock gate has a condition on its falling clock arc that drops the clock behind every gate
# held open by scan_en, so that in shift the mean arrival would be taken over the ungated registers
# alone. The mode views read a copy without that condition, as sign-off's timing does.
proc read_cell_liberty {lib corner_option} {
  global view modes
  if {$view in $modes && [string match *_SEQ_* [file tail $lib]]} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set channel [file tempfile copy [file tail $lib]]
      puts -nonewline $channel $text
      close $channel
      read_liberty {*}$corner_option $copy
      file delete $copy
      return
    }
  }
  read_liberty {*}$corner_option $lib
}

foreach corner $view_corners {
  set corner_option [expr {[llength $view_corners] > 1 ? [list -corner $corner] : {}}]
  lassign [dict get [dict merge $corners {typical {TT 0.7}}] $corner] kit_corner
  foreach lib [cell_libs $kit_corner $synth_flavours] {
    read_cell_liberty $lib $corner_option
  }
  foreach macro $kit_macros {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
  if {[info exists block_macros]} {
    dict for {macro views} $block_macros {
      read_liberty {*}$corner_option [dict get $views lib $corner]
    }
  }
}

# constraints of each mode for the level above, with the port budgets resolved against this layout
if {$view in $modes} {
  set ::clock_tree_built 1
  foreach corner $view_corners {
    read_spef -corner $corner $out/$top.spef
  }
  foreach file [list constraints/$::env(LEVEL)/$view.sdc constraints/$::env(LEVEL)/budgets.sdc] {
    read_sdc $file
  }
  foreach corner $view_corners {
    read_spef -corner $corner $out/$top.spef
  }
  write_sdc -no_timestamp $out/${top}_$view.sdc.tmp
  file rename -force $out/${top}_$view.sdc.tmp $out/${top}_$view.sdc
  exit
}

# The level's constraints are read without set_driving_cell, because write_timing_model counts
# the clock port's driver into every arc and the level above would read hold too optimistically.
# The copy is a temporary file, since it still sources sign-off's helper and is no hand-off view.
set channel [file tempfile view_sdc ${top}_$view.sdc]
foreach file $sdc_files {
  set source [open $file]
  set text [read $source]
  close $source
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  puts $channel $text
}
close $channel
# The routed level's parasitics are read before the constraints, so that the port budgets count from
# the real clock arrivals, and again after them, since set_load is timed wrongly until they are.
set clocks $::env(CLOCKS)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
  read_spef $out/$top.spef
}
read_sdc $view_sdc
file delete $view_sdc

if {$clocks eq "propagated"} {
  read_spef $out/$top.spef
  set_propagated_clock [all_clocks]
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name ${top}_$view -cell_name $top $out/${top}_$view.lib.tmp

# Before its tree is built a block is timed with ideal clocks, but the model still takes the delay
# of the unbuffered clock nets as its clock tree paths (several ns); those arcs are dropped, so that
# the level above also sees the block's clock pins as ideal.
set source [open $out/${top}_$view.lib.tmp]
set lines [split [read $source] \n]
close $source
set channel [open $out/${top}_$view.lib.tmp w]
set skip_to ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {$skip_to ne ""} {
    if {$line eq $skip_to} {
      set skip_to ""
    }
    continue
  }
  if {$clocks eq "ideal" && [regexp {^(\s*)timing\(\) \{$} $line -> indent] &&
      [regexp {clock_tree_path;} [lindex $lines [expr {$index + 2}]]]} {
    set skip_to "$indent\}"
    continue
  }
  puts $channel $line
}
close $channel
file rename -force $out/${top}_$view.lib.tmp $out/${top}_$view.lib
