source flow/lib/platform.tcl
source flow/tile/setup.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M9 straps of each supply net, as x ranges in um
set straps_of {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps_of $net_name [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}

# Bumps on a square grid centred on the die, VDD and VSS alternating in both directions. Each bump
# feeds the straps of its net under its pad, taken as points every 2 um along each such strap.
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set columns [expr {int($width / $bump_pitch)}]
set rows [expr {max(1, int($height / $bump_pitch))}]
set first_x [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
set points {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set fed 0
    foreach strap [dict get $straps_of $net_name] {
      lassign $strap left right bottom top
      if {$right < $x - $bump_pad / 2 || $left > $x + $bump_pad / 2} {
        continue
      }
      for {set offset [expr {1 - $bump_pad / 2}]} {$offset < $bump_pad / 2} {set offset [expr {$offset + 2}]} {
        set point_y [expr {min(max($y + $offset, $bottom), $top)}]
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] $point_y]
      }
      incr fed
    }
    if {!$fed} {
      error [format "bump %s at %.1f %.1f um has no strap of its net under its pad" $net_name $x $y]
    }
  }
}
puts "bumps: $columns x $rows at $bump_pitch um"

set channel [open $::env(OUT) w]
puts $channel "\[power\]"
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \[\n  [join [dict get $points $net_name] ",\n  "],\n\]"
}
close $channel
