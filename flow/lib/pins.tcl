proc ports_matching {args} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc under_strap {layer position} {
  global straps
  if {![dict exists $straps $layer]} {
    return 0
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
  set origin [expr {($vertical ? [$core xMin] : [$core yMin]) / double([$block getDbUnitsPerMicron])}]
  dict with straps $layer {
    set clearance 0.2
    set phase [expr {fmod($position - $origin - $offset + $clearance, $pitch)}]
    return [expr {$phase < 2 * $width + $spacing + 2 * $clearance}]
  }
}

# Spreads the pins evenly over the free tracks of one edge between two coordinates, in list order,
# with at least one empty track between neighbours.
proc place_pin_row {pins edge layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set along_y [expr {$edge in {east west}}]
  set tracks [expr {$along_y ? [$grid getGridY] : [$grid getGridX]}]

  set free {}
  foreach track $tracks {
    set position [expr {double($track) / $dbu}]
    if {$position >= $from && $position <= $to && ![under_strap $layer $position]} {
      lappend free $position
    }
  }
  set count [llength $pins]
  if {[llength $free] < 2 * $count} {
    error "$edge edge, $layer, $from to $to um: [llength $free] free tracks for $count pins"
  }

  set die [$block getDieArea]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set length 0.4
  set step [expr {[llength $free] / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set position [lindex $free [expr {int(($i + 0.5) * $step)}]]
    set inset [expr {$length / 2}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu) + $inset}] $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $inset}] $position] }
      south { set location [list $position [expr {[$die yMin] / double($dbu) + $inset}]] }
      north { set location [list $position [expr {[$die yMax] / double($dbu) - $inset}]] }
    }
    set size [expr {$along_y ? [list $length $width] : [list $width $length]}]
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}
