proc scan_excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_$name"]
    $bterm connect $net
  }
  return $net
}

# Every flop becomes its scan twin of the same drive and threshold. odb swaps masters only between
# cells with the same pins, so each flop is rebuilt under its own name with its nets.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    if {[scan_excluded $name]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]]} {
      puts "flop without a scan twin: [$inst getName] ([[$inst getMaster] getName])"
      incr left
    }
  }
  if {$left} {
    error "$left flops were not swapped"
  }
  puts "scan swap: $swapped flops"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains are stitched by placement: the flops are cut into as many columns of equal count as there are
# chains, and each column is walked north along its west half and back south along its east half, in
# bands of rows that alternate direction, so that both ends of every chain lie near the south pins.
proc scan_order {flops} {
  global scan_band
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round($scan_band * $dbu)}]
  set located {}
  foreach inst $flops {
    lappend located [list $inst {*}[inst_center $inst]]
  }
  set located [lsort -integer -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set order {}
  foreach part [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]] direction {north south} {
    set rows {}
    foreach item $part {
      dict lappend rows [expr {[lindex $item 2] / $band}] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} {
      set keys [lreverse $keys]
    }
    set east 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$east} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set east [expr {!$east}]
    }
  }
  return $order
}

proc scan_stitch {} {
  global scan_chains scan_first_chain scan_clock out top
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[inst_center $inst]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]

  # chains in the order of their input pins from west to east
  set chains {}
  for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend chains [list $chain [$pin_box xMin]]
  }
  set chains [lsort -integer -index 1 $chains]

  set definitions {}
  set start 0
  set index 0
  foreach item $chains {
    set chain [lindex $item 0]
    incr index
    set end [expr {$index * $count / $scan_chains}]
    set column {}
    foreach flop [lrange $flops $start [expr {$end - 1}]] {
      lappend column [lindex $flop 0]
    }
    set start $end
    set order [scan_order $column]

    # scan_in to the first flop, each flop's output to the next one's scan input
    set driver [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $driver
      set driver [[$inst findITerm QN] getNet]
    }

    # The output port was tied low in the RTL. It leaves the tie net for the last flop's output, the
    # tie net loses the port's name, which would join the two in the netlist, and a tie cell left
    # without a load goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $driver
    if {$tie_net ne "NULL" && [$tie_net getName] eq [$port getName]} {
      $tie_net rename "scan_tie_$chain"
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }

    set names {}
    foreach inst $order {
      lappend names [$inst getName]
    }
    lappend definitions [list $chain $names]
  }
  write_chains $out/scan_chains.json $definitions
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc write_chains {file definitions} {
  global top scan_clock
  set channel [open $file.tmp w]
  puts $channel "\{\"design\": [json_string $top], \"chains\": \["
  set entries {}
  foreach definition [lsort -integer -index 0 $definitions] {
    lassign $definition chain names
    set quoted {}
    foreach name $names {
      lappend quoted [json_string $name]
    }
    lappend entries [format {  {"chain": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "shift_clock": %s, "length": %d,
   "flops": [%s]}} $chain $chain $chain [json_string $scan_clock] [llength $names] [join $quoted ", "]]
  }
  puts $channel [join $entries ",\n"]
  puts $channel "\]\}"
  close $channel
  file rename -force $file.tmp $file
}
