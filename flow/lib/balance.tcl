# Registers inside a partition are clocked at its clock pin's arrival plus the insertion delay that its
# view gives, while the top's registers are clocked through the top's tree behind the clock multiplexer.
# The two meet within a tolerance by chains of buffers: in front of each partition clock pin that is
# early, and in front of the multiplexer's input when the partitions are late.

proc view_insertion {file pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$file: no pin $pin"
  }
  set found {}
  foreach side {min max} {
    set arc [string first "${side}_clock_tree_path" $text $start]
    set values [string first "values(" $text $arc]
    if {$arc < 0 || $values < 0 ||
        ![regexp {^values\(\s*"\s*([-0-9.eE]+)} [string range $text $values [expr {$values + 40}]] -> value]} {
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

# The mean over every tenth register of the top is enough to place the partitions, and much faster than
# a pass over all of them.
proc top_arrival {clock corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  set index 0
  set skip [::clock_arrival::macros]
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $skip} {
      continue
    }
    if {[incr index] % 10} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrivals $clock $corner]} {
      set total [expr {$total + [dict get $arrivals $clock $corner]}]
      incr count
    }
  }
  if {!$count} {
    error "no registers of the top on $clock"
  }
  return [expr {$total / $count * 1e12}]
}

proc insert_delay {pin_name count} {
  global balance_buffer
  set block [ord::get_db_block]
  set term [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
  set net [$term getNet]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [[ord::get_db] findMaster $balance_buffer]
  set base [string map {/ _ . _} $pin_name]
  $term disconnect
  for {set index 0} {$index < $count} {incr index} {
    set number [incr ::balance_buffers]
    set buffer [odb::dbInst_create $block $master "clock_delay_${base}_$number"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_delay_net_${base}_$number"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $term connect $net
}

# A partition's clock pin that hangs on a long wire arrives by wire delay, which is the same at every
# corner, while the top's registers arrive through buffers, whose delay scales with the corner: on the
# first tile tree the outer nodelets' pins, 75 and 141 um from their last buffers, were 24 and 34 ps early
# at SS and 32 and 19 ps late at FF against an inner nodelet's 29 ps at both. Each long wire on a
# partition's own branch is therefore cut by repeaters at most a span apart, placed along the wire's
# path (down or up first, then across, whichever stays clear of the macros).
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc term_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# points along the path from one point to another, vertical leg first or horizontal leg first
proc path_points {from to count vertical_first} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / double($count + 1)}]
    if {$vertical_first} {
      if {$along <= abs($dy)} {
        set point [list $x0 [expr {$y0 + ($dy < 0 ? -$along : $along)}]]
      } else {
        set rest [expr {$along - abs($dy)}]
        set point [list [expr {$x0 + ($dx < 0 ? -$rest : $rest)}] $y1]
      }
    } else {
      if {$along <= abs($dx)} {
        set point [list [expr {$x0 + ($dx < 0 ? -$along : $along)}] $y0]
      } else {
        set rest [expr {$along - abs($dx)}]
        set point [list $x1 [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]]
      }
    }
    lappend points [lmap value $point {expr {round($value)}}]
  }
  return $points
}

proc repeat_segment {driver sink span_dbu} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set from [[$driver getInst] getLocation]
  set to [term_center $sink]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count [expr {int(ceil($length / double($span_dbu))) - 1}]
  if {$count < 1} {
    return 0
  }
  set points ""
  foreach vertical_first {1 0} {
    set candidate [path_points $from $to $count $vertical_first]
    if {![llength [lmap point $candidate {if {![inside_macro {*}$point]} continue; set point}]]} {
      set points $candidate
      break
    }
  }
  if {$points eq ""} {
    error "no path clear of the macros from [[$driver getInst] getName] to [[$sink getInst] getName]"
  }
  set master [[ord::get_db] findMaster $clock_root_buffer]
  set net [$sink getNet]
  $sink disconnect
  foreach point $points {
    set number [incr ::balance_repeaters]
    set buffer [odb::dbInst_create $block $master "clock_repeater_$number"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_repeater_net_$number"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
  }
  $sink connect $net
  return $count
}

# From the pin up its own branch: each buffer whose output serves this branch alone is passed, and the
# walk stops at the first net that the branch shares.
proc repeat_partition_branch {pin_name span} {
  set block [ord::get_db_block]
  set span_dbu [expr {round($span * [$block getDbUnitsPerMicron])}]
  set sink [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
  set added 0
  while {1} {
    set net [$sink getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    incr added [repeat_segment $driver $sink $span_dbu]
    if {$sinks > 1} {
      break
    }
    set sink [[$driver getInst] findITerm A]
  }
  puts "balance: $added repeaters on the branch to $pin_name"
  return $added
}

# A buffer that drives a partition's pin on its own takes the pin's whole load, so a delay buffer in
# front of the pin cost some 40 ps on the first tile tree, twice the step that the balancing counts
# with. The delay goes in front of that driving buffer's input instead, where it costs a buffer's step.
proc branch_delay_point {pin_name} {
  set block [ord::get_db_block]
  set term [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
  set net [$term getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [llength [$net getITerms]] == 2 &&
      [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]/A
  }
  return $pin_name
}

# The tree builder balances the branches behind clock gates coarsely: on the second tile route the top's
# registers were clocked from 676 to 808 ps at SS on estimated wires (650 to 798 ps routed), a whole
# input buffer of the switch some 70 ps before another, and the nodelets, balanced to the registers'
# mean, then stood up to 91 ps from the switch registers that they exchange data with. Each branch of the
# top's tree whose registers are all early is therefore delayed, as high in the tree as it can be, by
# buffers ahead of the branch's cell: a buffer, or a clock gate's clock pin. The aim is a high percentile
# of the registers' arrivals, so that a few late registers do not delay all the rest.
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {([string match BUF* $master] || [string match ICG* $master]) && ![string match clkload* [$inst getName]]}]
}

proc tree_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc tree_input {inst} {
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      return $term
    }
  }
  return "NULL"
}

# the mean of a register clock pin's arrivals of clk at both corners, in ps, or "" when clk does not reach it
proc register_arrival {pin_name} {
  global corners
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set total 0.0
  foreach corner [dict keys $corners] {
    if {![dict exists $arrivals clk $corner]} {
      return ""
    }
    set total [expr {$total + [dict get $arrivals clk $corner]}]
  }
  return [expr {$total / [dict size $corners] * 1e12}]
}

# {cell {latest children}} for every tree cell below a net, and the arrivals of all registers found
proc tree_latest {net arrivals_name tree_name} {
  upvar 1 $arrivals_name arrivals $tree_name tree
  set latest ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[tree_cell $inst]} {
      set output [tree_output $inst]
      if {$output eq "NULL"} {
        continue
      }
      set below [tree_latest $output arrivals tree]
      dict set tree [$inst getName] $below
    } elseif {[$master isSequential]} {
      set below [register_arrival [$inst getName]/[[$term getMTerm] getName]]
      if {$below ne ""} {
        lappend arrivals $below
      }
    } else {
      continue
    }
    if {$below ne "" && ($latest eq "" || $below > $latest)} {
      set latest $below
    }
  }
  return $latest
}

# From the root down: a cell whose branch is early by most of a buffer's step gets the buffers that its
# latest register lacks, rounded so that it is late by at most a quarter of a step; the cells below it
# then count with that delay. A round that rounded to the nearest buffer made the latest registers later
# in each round (693, 698, 709 and 720 ps on the mean of both corners), since a delay buffer that drives
# a tree buffer's input takes more than the step.
proc delay_early_branches {net tree aim added buffer_delay} {
  set count 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set name [$inst getName]
    if {[$term isOutputSignal] || ![dict exists $tree $name]} {
      continue
    }
    set latest [dict get $tree $name]
    if {$latest eq ""} {
      continue
    }
    set early [expr {$aim - $latest - $added}]
    set here 0
    if {$early >= 0.75 * $buffer_delay} {
      set here [expr {int(($early + 0.25 * $buffer_delay) / $buffer_delay)}]
      set input [tree_input $inst]
      insert_delay $name/[[$input getMTerm] getName] $here
      incr count $here
    }
    # Nothing is delayed below a clock gate: a delay there clocks the gate's registers later but not the
    # gate, whose enable then has less time. With delays below the gates, the enables of the switch's
    # network buffer missed setup by 76 to 108 ps on estimated wires.
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr count [delay_early_branches [tree_output $inst] $tree $aim [expr {$added + $here * $buffer_delay}] \
      $buffer_delay]
  }
  return $count
}

# The repeaters that clock wire repair adds (wire* and max_length*) are small buffers: on the second
# tile route a BUFx2 drove a leaf net of eight registers up to 48 um away, and the gated branch behind it
# was 40 ps later than the rest of the tree. Each repeater of the clock network gets the tree's leaf
# buffer instead.
proc upsize_clock_repeaters {roots master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set pending {}
  foreach root $roots {
    if {[string match */* $root]} {
      set term [[$block findInst [file dirname $root]] findITerm [file tail $root]]
      lappend pending [$term getNet]
    } else {
      lappend pending [[$block findBTerm $root] getNet]
    }
  }
  set seen {}
  set count 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![tree_cell $inst]} {
        continue
      }
      set name [$inst getName]
      set current [[$inst getMaster] getName]
      if {([string match wire* $name] || [string match max_length* $name]) && $current ne $master_name} {
        $inst swapMaster $master
        incr count
      }
      set output [tree_output $inst]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  puts "clock repeaters made $master_name: $count"
  return $count
}

proc balance_registers {root_pin percentile} {
  set buffer_delay 24.0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set term [[$block findInst [file dirname $root_pin]] findITerm [file tail $root_pin]]
    set root [$term getNet]
    set arrivals {}
    set tree {}
    tree_latest $root arrivals tree
    set sorted [lsort -real $arrivals]
    set count [llength $sorted]
    if {!$count} {
      error "no register below $root_pin"
    }
    set aim [lindex $sorted [expr {min($count - 1, int($count * $percentile / 100.0))}]]
    puts [format "balance registers, round %d: %d registers from %.1f to %.1f ps, median %.1f, aim %.1f" $round \
      $count [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$count / 2}]] $aim]
    set added [delay_early_branches $root $tree $aim 0.0 $buffer_delay]
    puts "balance registers, round $round: $added buffers"
    flush stdout
    if {!$added} {
      break
    }
    detailed_placement
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  set tree {}
  tree_latest $root arrivals tree
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  puts [format "balanced registers: %d from %.1f to %.1f ps, 2nd percentile %.1f, median %.1f, 98th %.1f" $count \
    [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$count / 50}]] [lindex $sorted [expr {$count / 2}]] \
    [lindex $sorted [expr {$count * 49 / 50}]]]
  flush stdout
}

proc view_insertions {} {
  global block_macros corners
  set found {}
  foreach corner [dict keys $corners] {
    foreach pin {clk scan_clk} {
      dict set found $corner $pin [view_insertion [dict get $block_macros nodelet lib $corner] $pin]
    }
  }
  return $found
}

# Registers of the top that exchange data with a partition, found from its signal pins through
# combinational cells.
proc partition_partners {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set found {}
  set seen {}
  set pending {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$term getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    lappend pending [list $net [expr {[$term isOutputSignal] ? "forward" : "backward"}]]
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] net direction
    set pending [lrange $pending 1 end]
    if {[dict exists $seen "[$net getName] $direction"]} {
      continue
    }
    dict set seen "[$net getName] $direction" 1
    foreach term [$net getITerms] {
      if {($direction eq "forward") == [$term isOutputSignal]} {
        continue
      }
      set other [$term getInst]
      set master [$other getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {![string match ICG* [$master getName]] && [[$term getMTerm] getSigType] ne "CLOCK"} {
          dict set found [$other getName] 1
        }
        continue
      }
      foreach next [$other getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} {
          continue
        }
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend pending [list $next_net $direction]
        }
      }
    }
  }
  return [dict keys $found]
}

# the middle of the earliest and latest arrival of a clock at a set of registers, in ps
proc partners_middle {registers clock corner} {
  set values {}
  foreach name $registers {
    set pin [get_pins $name/CLK]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrivals $clock $corner]} {
      lappend values [dict get $arrivals $clock $corner]
    }
  }
  if {![llength $values]} {
    error "no register of the set is clocked by $clock"
  }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e12}]
}

# Offsets of every partition clock pin against the top's registers, at each corner, in ps.
# With a balance_target, the partitions are aimed that far from the top's registers (negative: earlier).
# With balance_partners, each partition is aimed at the middle of the registers that exchange data with
# it, since its skew is judged against the earliest and the latest of those; otherwise at the mean of
# all the top's registers.
proc partition_offsets {insertions} {
  global balance_pins corners
  set aim [expr {[info exists ::balance_target] ? $::balance_target : 0.0}]
  estimate_parasitics -placement
  set top {}
  foreach clock {clk scan_clk_even} {
    foreach corner [dict keys $corners] {
      dict set top $clock $corner [top_arrival $clock $corner]
    }
  }
  set offsets {}
  dict for {clock spec} $balance_pins {
    set target_clock [expr {[dict get $spec mux] eq "" ? "scan_clk_even" : $clock}]
    foreach name [dict get $spec pins] {
      set partition [file dirname $name]
      if {[info exists ::balance_partners] && $::balance_partners && ![info exists ::partners($partition)]} {
        set ::partners($partition) [partition_partners $partition]
        puts "balance: [llength $::partners($partition)] registers exchange data with $partition"
      }
      foreach corner [dict keys $corners] {
        if {[info exists ::partners($partition)]} {
          set reference [partners_middle $::partners($partition) $target_clock $corner]
        } else {
          set reference [dict get $top $target_clock $corner]
        }
        set offset [expr {[pin_arrival $name $clock $corner] + [dict get $insertions $corner [file tail $name]] \
          - $reference - $aim}]
        dict set offsets $clock $name $corner $offset
      }
    }
  }
  return $offsets
}

proc mean_offset {corner_offsets} {
  set values [dict values $corner_offsets]
  return [expr {([tcl::mathop::+ {*}$values]) / [llength $values]}]
}

# The slow and fast corners differ by some 40 ps at a boundary, since the top's tree and the nodelet's
# scale apart, so each pin is placed by the mean of its two offsets. A chain buffer moves that mean by
# about 20 ps. The top's tree is delayed first, once, by what the latest partition is late; the pins that
# are then early are delayed in two rounds, since a buffer can be added but is never taken out.
proc balance_partitions {} {
  global balance_pins balance_tolerance
  set ::balance_buffers 0
  set buffer_delay 20.0
  set insertions [view_insertions]

  # Long clock wires get buffers first. In the tile's band of rows under the nodelets a leaf net ran
  # 88 um along a line of registers, and its clock slew was 112 ps at TT against 60.
  if {[info exists ::clock_max_wire]} {
    repair_clock_nets -max_wire_length $::clock_max_wire
    if {[info exists ::clock_repeater_master]} {
      upsize_clock_repeaters $::clock_repeater_roots $::clock_repeater_master
    }
    detailed_placement
  }

  set ::balance_repeaters 0
  if {[info exists ::balance_repeat]} {
    lassign $::balance_repeat clocks span
    set repeated 0
    foreach clock $clocks {
      foreach name [dict get $balance_pins $clock pins] {
        incr repeated [repeat_partition_branch $name $span]
      }
    }
    if {$repeated} {
      detailed_placement
    }
  }

  if {[info exists ::balance_registers]} {
    balance_registers [dict get $::balance_registers root] [dict get $::balance_registers percentile]
  }

  set offsets [partition_offsets $insertions]
  set changed 0
  dict for {clock spec} $balance_pins {
    set late -1e9
    dict for {name corner_offsets} [dict get $offsets $clock] {
      set late [expr {max($late, [mean_offset $corner_offsets])}]
      puts [format "balance %s %s: %+.1f ps" $clock $name [mean_offset $corner_offsets]]
    }
    if {[dict get $spec mux] ne "" && $late > $balance_tolerance} {
      # enough buffers that no pin stays later than the tolerance; pins made early get their own below
      set count [expr {int(ceil(($late - $balance_tolerance) / $buffer_delay))}]
      if {$count > 0} {
        insert_delay [dict get $spec mux] $count
        puts "balance $clock: $count buffers ahead of the top's tree"
        set changed 1
      }
    }
  }
  flush stdout
  if {$changed} {
    detailed_placement
    set offsets [partition_offsets $insertions]
  }

  for {set round 0} {$round < 2} {incr round} {
    set changed 0
    dict for {clock pins} $offsets {
      dict for {name corner_offsets} $pins {
        set offset [mean_offset $corner_offsets]
        puts [format "balance %s %s: %+.1f ps" $clock $name $offset]
        if {$offset < -$balance_tolerance} {
          set count [expr {max(1, int(round(-$offset / $buffer_delay)))}]
          set point [branch_delay_point $name]
          insert_delay $point $count
          puts "balance $clock: $count buffers ahead of $name, at $point"
          set changed 1
        }
      }
    }
    flush stdout
    if {!$changed} {
      break
    }
    detailed_placement
    set offsets [partition_offsets $insertions]
  }

  dict for {clock pins} $offsets {
    dict for {name corner_offsets} $pins {
      dict for {corner offset} $corner_offsets {
        puts [format "balanced %s %s %s: %+.1f ps from the aim, %+.1f ps from the top's registers" $corner $clock \
          $name $offset [expr {$offset + ([info exists ::balance_target] ? $::balance_target : 0.0)}]]
      }
    }
  }
  flush stdout

  if {[info exists ::scan_restitch] && $::scan_restitch} {
    source flow/lib/restitch.tcl
    restitch_chains
  }
}
