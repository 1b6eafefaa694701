# Registers inside a partition are clocked at its clock pin's arrival plus the insertion delay that its
# view gives, while the top's registers are clocked through the top's tree behind the clock multiplexer.
# The two meet within a tolerance by chains of buffers: in front of each partition clock pin that is
# early, and in front of the multiplexer's input when the partitions are late.

proc view_insertion {file pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin ($pin)" $text]
  if {$start < 0} {
    set start [string first "pin(\"$pin\")" $text]
  }
  if {$start < 0} {
    error "$file: no pin $pin"
  }
  set text [string range $text $start end]
  set found {}
  foreach side {min max} {
    if {![regexp "timing_type\\s*:\\s*\"?${side}_clock_tree_path\"?\\s*;.*?values\\s*\\(\\s*\"\\s*(\[-0-9.eE\]+)" $text -> value]} {
      error "$file: no ${side}_clock_tree_path arc on $pin"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

proc pin_arrival {name clock corner} {
  set pin [get_pins $name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock $corner]} {
    error "no arrival of $clock at $name in corner $corner"
  }
  return [expr {[dict get $arrivals $clock $corner] * 1e12}]
}

proc top_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "no registers of the top on $clock"
  }
  return [expr {[dict get $means $corner] * 1e12}]
}

proc insert_delay {pin_name count} {
  global balance_buffer
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name
  set term [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
  set net [$term getNet]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [[ord::get_db] findMaster $balance_buffer]
  set base [string map {/ _} $pin_name]
  $term disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "clock_delay_${base}_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_delay_net_${base}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $term connect $net
}

proc balance_partitions {} {
  global balance_pins balance_tolerance balance_buffer block_macros corners
  set slow_view [dict get $block_macros nodelet lib slow]
  set reference_clock clk

  # delay of one buffer of the chain at the slow corner, with a like load
  set buffer_delay 14.0

  dict for {clock spec} $balance_pins {
    set target_clock [expr {[dict get $spec mux] eq "" ? "scan_clk_even" : $clock}]
    for {set round 0} {$round < 3} {incr round} {
      estimate_parasitics -placement
      set top [top_arrival $target_clock slow]
      set early {}
      set late 0.0
      foreach name [dict get $spec pins] {
        set pin [file tail $name]
        set offset [expr {[pin_arrival $name $clock slow] + [view_insertion $slow_view $pin] - $top}]
        puts [format "balance %s %s: %+.1f ps against the top's registers" $clock $name $offset]
        lappend early $name $offset
        set late [expr {max($late, $offset)}]
      }
      set changed 0
      if {$late > $balance_tolerance && [dict get $spec mux] ne ""} {
        set count [expr {int(round($late / $buffer_delay))}]
        insert_delay [dict get $spec mux] $count
        puts "balance $clock: $count buffers ahead of the top's tree"
        set changed 1
        set late [expr {$late - $count * $buffer_delay}]
      } else {
        set late 0.0
      }
      foreach {name offset} $early {
        set offset [expr {$offset - $late}]
        if {$offset < -$balance_tolerance} {
          set count [expr {int(round(-$offset / $buffer_delay))}]
          insert_delay $name $count
          puts "balance $clock: $count buffers ahead of $name"
          set changed 1
        }
      }
      if {!$changed} {
        break
      }
      detailed_placement
    }
  }
  estimate_parasitics -placement
  foreach corner [dict keys $corners] {
    set view [dict get $block_macros nodelet lib $corner]
    dict for {clock spec} $balance_pins {
      set target_clock [expr {[dict get $spec mux] eq "" ? "scan_clk_even" : $clock}]
      set top [top_arrival $target_clock $corner]
      foreach name [dict get $spec pins] {
        set offset [expr {[pin_arrival $name $clock $corner] + [view_insertion $view [file tail $name]] - $top}]
        puts [format "balanced %s %s %s: %+.1f ps" $corner $clock $name $offset]
      }
    }
  }
}
