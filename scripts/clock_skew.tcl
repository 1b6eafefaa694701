source flow/lib/platform.tcl
source scripts/kit_views.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set limit 30.0
set name clock_skew_${level}_${mode}_$corner

proc fail {message} {
  global name
  puts "FAIL $name: $message"
  exit 1
}

if {![dict exists $corners $corner]} {
  fail "no corner $corner in flow/lib/platform.tcl"
}
set inputs {DATABASE SPEF}
if {$level eq "tile"} {
  lappend inputs NODELET_VIEW
}
foreach variable $inputs {
  if {![file exists $::env($variable)]} {
    fail "$variable: $::env($variable) does not exist"
  }
}

# The nodelet's view gives its internal insertion delay as min and max clock tree paths on each clock
# pin; the middle of the two stands for its registers.
proc group_body {text start} {
  set depth 0
  set open [string first "\{" $text $start]
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $open $index]
        }
      }
    }
  }
  error "unbalanced group at character $start"
}

proc view_insertion {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set insertion {}
  foreach {match pin_name} [regexp -all -inline -indices {pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{} $text] {
    set body [group_body $text [lindex $match 0]]
    if {![regexp {clock\s*:\s*true\s*;} $body]} {
      continue
    }
    set pin_name [string range $text {*}$pin_name]
    dict set insertion $pin_name {}
    foreach {timing} [regexp -all -inline -indices {timing\s*\(\s*\)\s*\{} $body] {
      set group [group_body $body [lindex $timing 0]]
      if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $group -> side]} {
        continue
      }
      if {![regexp {cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"\s*\)} $group -> value]} {
        error "$path: the $side clock tree path of $pin_name is not a scalar"
      }
      dict set insertion $pin_name $side $value
    }
  }
  if {![dict size $insertion]} {
    error "$path has no clock pin"
  }
  return $insertion
}

# latency of the rising clock edge at a pin, midway between early and late, in ps; empty if no clock
# reaches the pin in this mode
proc latency {pin} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
        continue
      }
      lappend times [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# views and parasitics of this corner
lassign [dict get $corners $corner] kit_corner
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
read_db $::env(DATABASE)
if {[catch {read_kit_views $kit_corner $level} message]} {
  fail $message
}
if {$level eq "tile"} {
  if {[catch {view_insertion $::env(NODELET_VIEW)} insertion]} {
    fail $insertion
  }
  read_liberty $::env(NODELET_VIEW)
}

# the mode's constraints on the built tree, with the parasitics read before and after them as in the
# flat timing
set ::clock_tree_built 1
read_spef $::env(SPEF)
foreach file [list constraints/$level/$mode.sdc constraints/$level/budgets.sdc] {
  read_sdc $file
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
# at most one driver in a thousand without parasitics
if {[catch {unannotated_drivers} unannotated]} {
  fail $unannotated
}
set drivers [llength [get_nets -hierarchical *]]
puts "parasitics: $unannotated of $drivers nets unannotated"
if {$unannotated > 0.001 * $drivers} {
  fail "$unannotated of $drivers nets have no parasitics"
}

# arrivals are searched only once timing is updated
report_worst_slack -max
report_worst_slack -min

# insertion delay of the level's own registers, memories and nodelets left out
set registers {}
set latencies {}
foreach cell [all_registers -cells -edge_triggered] {
  if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    continue
  }
  set value ""
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    if {[set arrival [latency $pin]] ne ""} {
      set value $arrival
    }
  }
  dict set registers [get_full_name $cell] $value
  if {$value ne ""} {
    lappend latencies $value
  }
}
if {![llength $latencies]} {
  fail "no clock reaches a register"
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
foreach {label value} [list min [tcl::mathfunc::min {*}$latencies] mean $mean max [tcl::mathfunc::max {*}$latencies]] {
  puts [format "FIGURE insertion_%s_%s_%s_%s_ps %.1f" [expr {$level eq "tile" ? "top" : $level}] $mode $corner $label $value]
}
puts [format "%s: %d registers clocked in %s at %s" $level [llength $latencies] $mode $corner]
if {$level eq "nodelet"} {
  puts "PASS $name: insertion delay measured"
  exit
}

# Registers that exchange data with a nodelet are found by walking the netlist from its pins through
# combinational cells, up to the first register, nodelet or port.
proc neighbours {pins direction} {
  global registers
  set far [expr {$direction eq "input" ? "output" : "input"}]
  set found {}
  set seen {}
  set queue $pins
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach net [get_nets -quiet -of_objects [lindex $queue $index]] {
      foreach other [get_pins -quiet -of_objects $net -filter "direction == $far"] {
        if {[dict exists $seen $other]} {
          continue
        }
        dict set seen $other 1
        set cell [get_cells -of_objects $other]
        set cell_name [get_full_name $cell]
        set reference [get_property $cell ref_name]
        if {[dict exists $registers $cell_name] || $reference eq "nodelet"} {
          if {![get_property $other is_clock]} {
            dict set found $cell_name $reference
          }
        } elseif {[string match *_ASAP7_75t_* $reference]} {
          lappend queue {*}[get_pins -of_objects $cell -filter "direction == $direction"]
        }
      }
    }
  }
  return $found
}

set nodelets [get_cells -filter "ref_name == nodelet" *]
if {![llength $nodelets]} {
  fail "the tile places no nodelet"
}
set effective {}
foreach nodelet $nodelets {
  set nodelet_name [get_full_name $nodelet]
  dict for {pin_name sides} $insertion {
    set value [latency [get_pins $nodelet_name/$pin_name]]
    if {$value eq ""} {
      continue
    }
    if {![dict exists $sides min] || ![dict exists $sides max]} {
      fail "the view gives no clock tree path for $pin_name, so the nodelet's insertion delay is unknown"
    }
    set internal [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
    dict set effective $nodelet_name [expr {$value + $internal}]
    puts [format "%s/%s: %.1f ps at the pin, %.1f to %.1f ps inside" $nodelet_name $pin_name $value \
      [dict get $sides min] [dict get $sides max]]
  }
  if {![dict exists $effective $nodelet_name]} {
    fail "no clock reaches $nodelet_name in $mode"
  }
}

set failed {}
foreach nodelet $nodelets {
  set nodelet_name [get_full_name $nodelet]
  set own [dict get $effective $nodelet_name]
  set partners {}
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -of_objects $nodelet -filter "direction == $direction"] {
      if {![dict exists $insertion [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
    set partners [dict merge $partners [neighbours $pins $direction]]
  }
  set worst 0.0
  set worst_name ""
  set counted 0
  dict for {partner reference} $partners {
    if {$reference eq "nodelet"} {
      set value [dict get $effective $partner]
    } else {
      set value [dict get $registers $partner]
    }
    if {$value eq "" || $partner eq $nodelet_name} {
      continue
    }
    incr counted
    if {abs($own - $value) >= abs($worst)} {
      set worst [expr {$own - $value}]
      set worst_name $partner
    }
  }
  if {!$counted} {
    fail "no clocked register exchanges data with $nodelet_name"
  }
  puts [format "FIGURE boundary_skew_%s_%s_%s_ps %.1f" $nodelet_name $mode $corner [expr {abs($worst)}]]
  puts [format "%s: %.1f ps against %d registers and nodelets; worst %+.1f ps against %s" $nodelet_name $own \
    $counted $worst $worst_name]
  if {abs($worst) > $limit} {
    lappend failed [format "%s %.1f ps" $nodelet_name [expr {abs($worst)}]]
  }
}
if {[llength $failed]} {
  fail "skew above $limit ps in $mode at $corner: [join $failed {, }]"
}
puts "PASS $name: skew at most $limit ps at every nodelet boundary"
